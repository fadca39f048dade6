Specification of l2dl
=====================

l2dl is the downlink layer-2 data-plane engine of an automotive telematics modem. It stores each decoded NR transport block in a ping-pong buffer, walks its MAC, RLC and PDCP headers, deciphers every complete PDCP data PDU with AES-CTR (NEA2) or SNOW 3G (NEA1), and writes the block and per-SDU descriptor lists to system memory. It is one flat level in ASAP7 at 850 MHz, with 13 SRAM macros in a 4:1 strip between the LDPC decoder (north) and the L2 processor cluster (south).

The sublayer split, the descriptors with offsets relative to the block, and the cipher parameters follow "Architectural Analysis of a Smart DMA Controller for Protocol Stack Acceleration in LTE Terminals" (sections II and III). The header formats are those of NR: TS 38.321 section 6.1.2, TS 38.322 section 6.2 and TS 38.323 section 6.2. What is seen at the ports and registers is specified in Interface of l2dl. This document gives the structure, the clocking, the floorplan and the budgets behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
     - Macros
   * - ``ingress``
     - core
     - Stream slave, block length from ``tkeep``, oversize handling, write beats to the free half
     -
   * - ``tb_buffer``
     - core
     - Ping-pong buffer of two 8 KB halves (512 x 128 bits each), write pipeline, read pass in beat order
     - 8 x ``fakeram_256x64``
   * - ``hdr_walker``
     - core
     - MAC subheader walk, RLC and PDCP header decode, COUNT, descriptors, cipher jobs and ranges
     -
   * - ``desc_ram``
     - core
     - MAC, RLC and PDCP descriptor FIFOs, 128 x 64 each
     - 3 x ``fakeregfile_128x64``
   * - ``aes_ctr``
     - core
     - AES-128, one round a cycle, round keys on the fly, one per engine (``AES_ENGINES``)
     -
   * - ``snow3g``
     - core
     - SNOW 3G, 32 bits a cycle after 32 initialisation cycles
     -
   * - ``cipher_ctl``
     - core
     - Job queue, counter blocks, engine dispatch, keystream FIFO in block order
     -
   * - ``xor_align``
     - core
     - Keystream alignment to the payload's byte offsets, XOR
     -
   * - ``desc_writer``
     - core
     - Records, list links, ring slots, block publication
     -
   * - ``egress``
     - core
     - Staging FIFO of 64 x 128 bits, bursts, AXI4 write master, response tracking
     - 2 x ``fakeregfile_64x64``
   * - ``regs``
     - core
     - Control, status, rings, eight bearer contexts, two key slots of a staging register and two loaded keys each, core side of the register crossing
     -
   * - ``ahb_bridge``
     - hclk
     - AHB-Lite slave, bridge side of the register crossing, ``irq``
     -

Every macro sits behind a wrapper (``sram_sp_256x64``, ``sram_2p_128x64``, ``sram_2p_64x64``), and so do clock gates (``clock_gate`` on ``ICGx4_ASAP7_75t_L``, test enable from ``scan_en``) and synchronizers (``sync_2ff``, ``reset_sync``). The simulation models of the macros in ``sim/`` carry the LEF pin names.

Data flow
---------

A block fills the free half at one beat a cycle. When its last beat has been written the half passes to the read side, and the next block fills the other half. Halves alternate strictly. ``s_axis_tready`` is low while both are occupied.

The read pass streams the half in beat order. ``hdr_walker`` holds a two-beat window (32 bytes), so every header of a subPDU (at most 3 MAC, 5 RLC, 3 PDCP and 1 SDAP byte) lies in the window when the walk reaches its subheader. The walk step is one cycle: the subheader byte is selected by the offset, F and LCID are decoded, L or the fixed CE size is selected and added to the offset. A walk that reaches a subheader beyond the window waits for the read pass. Header decode, the COUNT window and descriptor assembly follow the loop in pipeline stages. A beat is passed on to ``xor_align`` only after every ciphered range that starts in it has been handed to ``xor_align`` and its job to ``cipher_ctl``.

The RLC header stage takes a PDU's context and the loaded key of its slot in one cycle. The key travels as a two-bit index (slot and bank) with the descriptor and the job, and the job reads the key itself when it starts. A slot keeps its previous key in the other bank, and ``regs`` loads a new key into that bank only when no PDU in the decode stages, the entry queue or the job queue still holds its index. The walker and ``cipher_ctl`` report those indexes every cycle, and ``regs`` registers them and waits one cycle after each load, so a PDU that took the index in the load's own cycle is counted before the next load.

``cipher_ctl`` turns each job into keystream in job order. For NEA2 it hands counter blocks to the AES engines in turn and collects their outputs in order. For NEA1 it initialises SNOW 3G and packs four words into each 128-bit keystream word. ``xor_align`` consumes keystream bytes in order for each range, rotates them to the range's byte offset within the beat and applies them. A beat whose ciphered bytes have no keystream yet waits, so the read pass is held back to the keystream rate inside ciphered PDUs and runs at one beat a cycle elsewhere.

``egress`` stages processed beats and writes them to the block's payload slot in bursts of up to 16 beats. ``desc_writer`` drains the descriptor FIFOs as they fill, writes one record per descriptor, links each record to the previous one of its list with a 4-byte write, and publishes the block once its payload, records and links have all been acknowledged.

Throughput
~~~~~~~~~~

The reference block is 8 KB with five AES-ciphered PDCP PDUs of 1,500 bytes. Each AES engine delivers 16 bytes every 11 cycles. With one engine the 7,500 ciphered bytes take about 5,160 cycles, and with two about 2,580. Adding the 512 fill cycles, job start-up and the last records and responses gives the time of a lone block. Blocks sent back to back also wait for the read pass of the block before them. The limit is 12,000 / ``AES_ENGINES`` cycles. The testbench's workload run measures it as ``FIGURE block_cycles``, the largest count from first input beat to last record write over four reference blocks sent back to back, with a memory that accepts a beat every cycle. Each has five PDCP PDUs of 1,500 bytes on one AM bearer with 18-bit RLC and PDCP SNs under NEA2, behind 3-byte MAC subheaders, and padding to 8,192 bytes.

.. list-table::
   :header-rows: 1

   * - ``AES_ENGINES``
     - Cells at synthesis
     - ``block_cycles``
     - Limit
   * - 1
     - 48,894
     - 9,315
     - 12,000
   * - 2
     - 58,371
     - 4,707
     - 6,000

Scan, the clock tree, hold buffers at the SRAM inputs and repair add several thousand instances to the synthesized count, so one engine comes nearest the planned 50,000 routed instances, and ``AES_ENGINES`` is 1.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Setup and hold uncertainty
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - 35 ps, 10 ps
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``core_clk``
     - 10 ns
     - 75 ps, 10 ps

Every flop is clocked by one of the two clock ports, through clock gates only. Each reset is asserted asynchronously and released through a two-flop ``reset_sync`` in its own domain, which ``scan_mode`` bypasses. ASAP7 has no scan flop with a reset pin, so each unit keeps a registered copy of the synchronizer output and resets its logic synchronously from it. That copy is also ORed into the enable of the unit's clock gates, so gated flops see the reset. Every ready or valid output at a port is gated by the registered reset of the unit behind it and by the domain's synchronizer output, so assertion stays asynchronous and no port takes or offers a transfer while the logic behind it is in reset. The AHB-Lite response is the exception. From the fall of ``hresetn`` until the bridge has left reset, ``ahb_hreadyout`` and ``ahb_hresp`` follow no response state. They show ready with OKAY, or wait states for a transfer whose address phase came after the fall, since the address phase is captured in flops without reset. Until the registered copy shows the reset, the bridge reads it from the synchronizer output, so a pulse between two ``hclk`` edges abandons the transfer in progress as a longer one does. The bridge's request to the core has no reset from ``hresetn``. It stays up until the core answers, so an answer to a request from before the reset is seen and dropped before the next request is raised.

The crossings are:

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
   * - Register request ``xreq``
     - hclk to core
     - two-flop synchronizer
   * - Held address, write flag and data
     - hclk to core
     - qualified by the synchronized request; stable while it is high
   * - Register acknowledge ``xack``
     - core to hclk
     - two-flop synchronizer
   * - Held read data and error flag
     - core to hclk
     - qualified by the synchronized acknowledge
   * - Core reset state ``core_active``
     - core to hclk
     - two-flop synchronizer, the flag gated by the core reset synchronizer's output (release 1.9)
   * - Interrupt level ``irq_level``
     - core to hclk
     - two-flop synchronizer
   * - Core reset ``core_rst_n`` (release 1.1)
     - port to hclk
     - ``reset_sync`` clocked by ``hclk`` and a registered copy in the bridge

They are timed by ``set_max_delay -ignore_clock_latency`` of one core period (1.176 ns) with ``set_false_path -hold``. The held words have no reset and load only while their side's request and synchronized acknowledge are both low, so a reset of one side never changes a word that the other side is sampling. The core side answers a request that is already high when it leaves reset with an error acknowledge and does not perform it, so a stale request is never served and a core reset too short for the bridge to see cannot hang the bus. What each reset alone does at the ports is given in Interface of l2dl, section Resets.

From release 1.1 the bridge also sees ``core_rst_n`` through a ``reset_sync`` of its own in the ``hclk`` domain and registers its output once, as it does its own reset. That view needs no ``core_clk`` edge, so a transfer waiting on the core ends with ERROR within five ``hclk`` edges of the fall even when ``core_clk`` is stopped. The bridge takes the core as ready only when this view and the synchronized ``core_active`` agree, and its settle count restarts whenever the core is not ready. The change was made as an ECO on the routed 1.0 layout, as described in the integration notes. From release 1.8 the register file resets its handshake and quiet count from the synchronizer output as well as from its registered copy, so at the first ``core_clk`` edge after a reset with the clock stopped it answers nothing from before the reset.

From release 1.9 ``core_active`` leaves the register file gated by the output of the core's reset synchronizer. It falls with the port even while ``core_clk`` is stopped and is high only for a core that has left its last reset, whichever clock was stopped during it. The synchronizer's last stage takes the flags' bound toward ``hclk``. The bridge raises a request only while its reset synchronizer's output is high, so at the first ``hclk`` edge after a stop the flags from before it cannot pass a transfer to the core, which waits in ACCESS until the registered copy ends it with ERROR. Only the request reads that output, because the response state and its error flag must see a fall at the same edge. Release 1.8 held the core as not ready after a core reset seen while ``core_active`` was high until the flag had been seen low. After a core reset that came and went while ``hclk`` was stopped the flag never fell again, and every later transfer ended with ERROR.

Test
----

Scan is full, in 16 chains balanced within one flop, shifted at 100 MHz. Only the ``reset_sync`` flops stay out (four in release 1.0, six from release 1.1). Release 1.1, an ECO, also left three functional flops out (the bridge's registered copy of the core reset and two bits of the register file's quiet count); from release 1.2 they are in the chains. At ``l2dl`` the chains hold 742 and 741 flops up to release 1.4, and 744 and 743 from release 1.5, whose 44 spare flops join them (section Spare cells for metal-only ECOs below). The hclk flops form the head of chain 0, followed by a lockup latch (``DLLx1_ASAP7_75t_L``). The flop ahead of the lockup latch counts as a chain end, and no chain ends on a synchronizer's first stage. Flops are swapped for ``SDFHx*`` after the floorplan and stitched by location after the first global placement. Clock gates sit on each AES engine, SNOW 3G, ``desc_writer`` and the register banks, and from release 1.2 on each macro's clock inside its SRAM wrapper. The scan enable reaches the flops through a tree built by place at stitching: 24 enable pins under each ``BUFx6f`` at the leaves and six buffers under each ``BUFx12f`` above.

Floorplan
---------

The die is 4:1, sized from synthesized cell and macro area at 52% utilization. The macros form one row along the north edge in data-flow order. Their pins are on the left edge in M4, so they stand in pairs, the west one mirrored (MY) and the east one R0, with a channel between them for pins, read registers and hold buffers.

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - North row
     - South band
   * - West end
     -
     - ``ingress``, stream pins on the west edge
   * - Buffer
     - 4 pairs of ``fakeram_256x64``. Pair *k* holds bank *k* of both halves, so neither half is the far one
     - write and read pipelines, ``hdr_walker`` under pairs 2 and 3, ``regs``, ``ahb_bridge`` and the clock roots under pair 4 at the south pins
   * - Middle
     - 3 ``fakeregfile_128x64`` (one pair, one single)
     - ``cipher_ctl``, ``aes_ctr``, ``snow3g``, ``xor_align``
   * - East end
     - 2 ``fakeregfile_64x64`` (one pair)
     - ``desc_writer``, ``egress``, AXI pins on the east edge

The three descriptor macros are the exception: all three are mirrored and face east, because their supply rails start 24 nm from their signal pins and the router could not reach those pins on an unmirrored one (run r04).

The long paths are cut in the RTL. The write bus has a register at the west end and one at each pair, and the read bus one in each channel and one where it leaves the buffer region. The keystream and the processed beats each cross one register stage. Stream inputs and AXI outputs are registered within about 20 um of their pins. The north edge has no pins. AHB-Lite, ``irq``, both clocks and both resets sit at the middle of the south edge, the clock ports on M7, and the scan ports on the south edge either side of that group. These rules placed the pins of releases 1.0 and 1.1; from release 1.2 every pin but the clocks is placed from a table of release 1.1's pin shapes (``flow/pin_placement.tcl``, written by ``flow/pin_table.py``), since the placer of pins follows the netlist and the outline and pins are to stay.

Power grid and clock tree
-------------------------

Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh whose M9 straps are the block's supply pins. Straps on M5 cross the macros' M4 supply pins. The static drop must stay within 3% of the supply on each rail, counting 4 mW for each ``fakeram_256x64`` and 2 mW for each two-port macro.

The clock root is at the south-middle pins. A trunk on M6 runs along the strip with M7 branches down to the last buffers above the leaves, and the leaf nets use M1 to M5. Insertion delay is at most 350 ps and skew at most 80 ps at SS. The macros' clock pins hang on the register tree, not on a separate macro tree. Every register clock-gate output net is buffered by the tree builder, because ``ICGx4`` reaches the 60 ps transition limit at a few femtofarads. From release 1.2 each macro's clock comes through its own gate, enabled by the macro's access (chip enable, or the register file port's write or read enable), since the macros' clock pins take power on every edge. These gates are sized to ``ICGx8DC`` and drive their macro's pin alone; they stand beside the macro and hang from the tree one level above the nearest register leaf, behind one clock buffer for the gates of that net where the net alone would miss the slew aim, so that the macros are clocked somewhat ahead of the registers that launch into them and their inputs' 50 ps of hold needs fewer buffers.

Grade
-----

The automotive grade is one table applied at build time over the installed kit, in ``constraints/grade.tcl``. Every mode's constraints read it, and the clock-tree stage takes its layers.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Origin
   * - Late cell derate
     - 1.08
     - 5% OCV and 3% aging
   * - Late net derate
     - 1.05
     - 5% OCV
   * - Early cell and net derate
     - 0.95
     - 5% OCV
   * - SRAM derate
     - 10% more, early and late
     - their Liberty is a typical view
   * - Capture-clock cells in hold checks
     - late derate, including aging
     - aging slows the capture clock too
   * - Maximum transition
     - 60 ps on clock nets, 120 ps on data nets
     - grade rule
   * - Clock-tree layers above the leaves
     - M6 and M7
     - grade rule

The kit's Liberty, LEF and decks are used as installed.

Budgets
-------

Timing
~~~~~~

At SS, 0.63 V and 100 C the core period is 1,176 ps. Clock-to-output of an LVT flop (about 60 ps), setup (about 25 ps) and uncertainty (35 ps) leave about 1,056 ps, and the 8% late derate on the data cells brings that to about 980 ps of library delay. At 36 to 40 ps a gate level, the two loops that cannot be pipelined, the MAC subheader step and the SNOW 3G FSM (R1 through S1 and its MixColumn into R2, and the 32-bit additions), have room for about 24 levels each. SLVT cells may be used on at most 25% of the cells where a path needs them.

Port budgets count from the mean clock arrival at the registers. The stream input has 530 ps outside, which leaves about 600 ps for the input register at the west edge. The AXI outputs have 590 ps outside, which leaves about 550 ps from the output register near the east edge. The plan holds the opposite direction of each core-clock interface to the same figure (``s_axis_tready`` 530 ps, AXI inputs 590 ps). AHB-Lite and ``irq`` have 1.0 ns outside in a 2.5 ns period. Scan ports have 2.0 ns in the 10 ns shift period.

Area
~~~~

The 13 macros cover 6,929 um\ :sup:`2` (8 x 16.72 x 42.0, 3 x 8.36 x 33.6 and 2 x 8.36 x 28.0). The plan estimated about 45,600 cells after synthesis with two AES engines, a die of about 310 by 78 um at 52% utilization, and a macro row of about 176 um. The first synthesis of the full RTL gave these counts by unit (slow corner, registers kept, one AES engine):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Unit
     - Cells
   * - ``hdr_walker``
     - 12,714
     - ``cipher_ctl``
     - 3,798
   * - ``aes_ctr``
     - 8,344
     - ``regs``
     - 3,800
   * - ``snow3g``
     - 5,491
     - ``egress``
     - 3,185
   * - ``tb_buffer``
     - 4,926
     - ``xor_align``
     - 2,798
   * - ``desc_writer``
     - 2,366
     - ``desc_ram``
     - 1,740
   * - ``ingress``
     - 399
     - ``ahb_bridge``
     - 337

``hdr_walker`` is about twice the estimate, mostly because its window holds three beats so that a beat can leave in the same cycle as a walk step, and because its header pipeline keeps six records in flight. The pins fit the edges at a track pitch of 0.048 um: about 147 on the west edge, 206 on the east edge and 125 on the south edge.

Derivative with two AES engines
-------------------------------

The level ``l2dl_dual`` is the same block with ``AES_ENGINES`` = 2, for the 6,000 block cycles that the second engine allows (12,000 with one). Its RTL, testbench, ports, modes, clocks and macros are those of ``l2dl``. The engine count is the only parameter that differs, and it is set by the configuration package that each level's design description lists first (``l2dl_config``, one file per level in ``rtl/config``), so that simulation, synthesis, the equivalence reference and the sign-off all elaborate the same design. Both levels are built from one checkout, ``l2dl`` in ``build`` and the derivative in ``build/l2dl_dual``, chosen by the make variable ``LEVEL``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``l2dl``
     - ``l2dl_dual``
     - ``l2dl_fast``
   * - Core period in func
     - 1,176 ps
     - 1,176 ps
     - 1,000 ps
   * - AES engines
     - 1
     - 2
     - 1
   * - Block cycles, at most
     - 12,000
     - 6,000
     - 12,000
   * - Cells after synthesis (registers kept)
     - 50,545
     - 59,799
     - in its run records
   * - Cell area after synthesis
     - 6,667 um\ :sup:`2`
     - 7,457 um\ :sup:`2`
     - in its run records
   * - Outline
     - 328.32 x 82.08 um, 26,948.5 um\ :sup:`2`
     - 336.96 x 84.24 um, 28,385.5 um\ :sup:`2`
     - that of ``l2dl``
   * - Starting utilization of the core
     - 52.16%
     - 52.35%
     - in its run records
   * - Scan chains, up to release 1.4
     - 16 of 742 and 741 flops
     - 16 of 759 and 758 flops
     - 16 of 742 and 741 flops
   * - Scan chains from release 1.5, with the spare flops
     - 16 of 744 and 743 flops
     - 16 of 761 and 760 flops
     - 16 of 744 flops
   * - Pins
     - release 1.1's table
     - the edge rules below, by ``place_pins``
     - release 1.1's table

The outline follows the same rule as that of ``l2dl``. At 4:1 and 52% of the cell and macro area, 14,386 um\ :sup:`2`, the core must cover about 27,665 um\ :sup:`2`. Whole rows give a die 84.24 um high (39 rows of 2.16 um with the four-row inset), where the core holds 52.35%, or 86.4 um, where it would hold only 49.7%. The outline is frozen at 84.24 um.

The floorplan is that of ``l2dl`` scaled by the script. The macro row keeps its data-flow order and pairs, the buffer pairs end at 189.5 um (185.2 um in ``l2dl``), and the descriptor and staging macros spread over the east part. Both engines, ``snow3g``, ``cipher_ctl`` and ``xor_align`` are placed in the cipher region under the descriptor macros, and each engine's keystream crosses one register stage on its way to ``xor_align``, as in ``l2dl``. The pins are placed by the rules of releases 1.0 and 1.1 (stream west and AXI east in the band under the macros, AHB-Lite, ``irq``, both clocks and both resets within 20 um of the middle of the south edge, scan ports either side of that group, clocks on M7, none on the north edge), which give 147 pins on the west edge, 205 on the east edge and 125 on the south edge, the same counts as ``l2dl``.

The timing budgets, the grade, the power grid and clock-tree rules, the static drop limit, and the insertion delay and skew aims are those of ``l2dl``. The recovery goals of release 1.2 (placed cells and workload power) belong to ``l2dl`` alone; the derivative's placed cells and power are reported by class and part in its run records.

Speed grade at 1 GHz
--------------------

The level ``l2dl_fast`` is ``l2dl`` closed with ``core_clk`` at 1,000 ps in the func mode. Its RTL with one AES-CTR engine, its testbench, ports, modes, macros and scan are those of ``l2dl``. It is a drop-in for ``l2dl`` at the top, with the same outline (328.32 x 82.08 um), the same pins from release 1.1's table and the same cell name (``l2dl``). Power is not part of the drop-in, because it rises with the clock. ``hclk`` stays at 2.5 ns and shift at 10 ns.

The level is built in ``build/l2dl_fast`` from ``designs/l2dl_fast.json``, whose bench runs at 1.0 ns, with the configuration package ``rtl/config/l2dl_fast_config.sv`` and ``flow/settings_l2dl_fast.tcl``, which keeps the settings of ``l2dl``. Its sign-off configuration states the core period once, as the func mode's ``CORE_PERIOD_PS`` of 1000, and the constraints and the flow read it from there. The locked limits of the grade are those of ``l2dl`` except for the core period, the macro power counted in the drop and the die area, which is held to that of ``l2dl`` from both sides. The recovery goals of release 1.2 (placed cells and workload power) belong to ``l2dl`` alone.

The budgets below are derived from these limits and from the released figures of ``l2dl``, each named by its run. A figure of the grade that has not been measured is given as an estimate. The measured figures of the grade are in its run records.

Timing
~~~~~~

At SS, 0.63 V and 100 C, clock to output of an LVT flop (about 60 ps), setup (about 25 ps) and the 35 ps setup uncertainty leave about 880 ps of a 1,000 ps period. The late cell derate of 1.08 brings that to about 815 ps of library delay. The macros' typical Liberty gives 218 ps from clock to read data, which becomes about 257 ps with the late derate and the 10% typical-view margin (1.18).

.. list-table::
   :header-rows: 1

   * - Budget at SS
     - ``l2dl``
     - ``l2dl_fast``
   * - Core period
     - 1,176 ps
     - 1,000 ps
   * - Register to register, path
     - 1,056 ps
     - 880 ps
   * - Register to register, library delay
     - 978 ps
     - 815 ps
   * - LVT levels at 36 to 40 ps
     - 24 to 27
     - 20 to 22
   * - Macro read, derated
     - 257 ps
     - 257 ps
   * - Macro read to register, path
     - 859 ps
     - 683 ps

A one-cycle path therefore has room for about 21 LVT levels, against about 24 at 850 MHz. The scan flops (``SDFHx1``) take about 70 to 95 ps from clock to output at SS under their usual loads, so these counts are upper figures. The two loops that cannot be pipelined stay one cycle long. The MAC subheader step is estimated at about 22 levels (byte select, LCID decode, length select and the offset sums with their carry select), and the SNOW 3G FSM is taken to be of the same order. Both take SLVT cells where they need them, within the cap of 25% of the cells (4.2% in ``l2dl``, run r39).

Every path that is timed against the core period loses 176 ps. In run r39 the worst setup path of ``l2dl`` runs from ``m_axi_wready`` to the skid registers of ``egress`` with +49.1 ps at SS, so the same layout would miss 1,000 ps by about 127 ps.

Ports
~~~~~

The outside delays stay in ns as the limits give them, so the inside budgets lose the whole 176 ps. They count from the mean clock arrival at the registers. An input's budget is left after the setup and the uncertainty, and an output's after the uncertainty and the register's clock to output. The figure of about 550 ps for the AXI outputs under Budgets above counts the clock to output in.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside
     - Inside, ``l2dl``
     - Inside, ``l2dl_fast``
     - ``l2dl`` at 1,000 ps
   * - Stream inputs to their register at the west edge
     - 530 ps
     - 586 ps
     - 410 ps
     - about +150 ps (estimate from the setup arc of ``s_axis_tdata``, run r36)
   * - ``s_axis_tready`` from its register
     - 530 ps
     - 551 ps
     - 375 ps
     - not measured
   * - AXI outputs from their registers at the east edge
     - 590 ps
     - 491 ps
     - 315 ps
     - about +225 ps (estimate from the arc to ``m_axi_wdata``, run r36)
   * - AXI inputs
     - 590 ps
     - 526 ps
     - 350 ps
     - -126.9 ps at ``m_axi_wready`` (run r39)
   * - AHB-Lite and ``irq``
     - 1.0 ns of the 2.5 ns ``hclk``
     - as in Budgets
     - as in Budgets
     - unchanged

The named risk is ``m_axi_wready``. It enables about 440 registers in ``egress``: the write data, strobe and last of the output register and of both skid entries (3 x 145 bits), the valid and the skid count. In run r39 its path takes 433 ps from the port to the skid registers, against 350 ps at the grade. The scan ports keep 235 ps in func, a fifth of the period of ``l2dl``, and 2.0 ns in shift.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

The register crossing is bounded at one core period, 1.000 ns. The resets keep the bound of ``l2dl``, 1.176 ns, which the limits give as the largest maximum delay. ``hresetn`` reaches ``ahb_hreadyout``, ``ahb_hresp`` and ``irq`` through a few gates, and a bound of one core period would leave these paths nothing after their 1.0 ns output delay. With 1.176 ns they keep 176 ps.

.. list-table::
   :header-rows: 1

   * - Paths
     - Bound, ``l2dl``
     - Bound, ``l2dl_fast``
     - ``l2dl``, run r39
     - ``l2dl`` at the grade's bound
   * - Register crossing, both ways
     - 1.176 ns
     - 1.000 ns
     - +223.8 ps, the bridge's held write flag to the key staging in ``regs``
     - about +48 ps
   * - ``hresetn`` to ``ahb_hreadyout``, ``ahb_hresp`` and ``irq``
     - 1.176 ns
     - 1.176 ns
     - 73 to 87 ps of the 176 ps used
     - unchanged

Run r19 used about 68 ps of the 176 ps on the same reset paths.

Static drop
~~~~~~~~~~~

The limits count the macros' stated power at 850 MHz scaled to 1 GHz and rounded up, 4.71 mW for each ``fakeram_256x64`` and 2.36 mW for each two-port macro. The workload is expected to draw about 17.6% more power at 1,000 ps than at 1,176 ps, and the drop grows in proportion.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l2dl``, run r39
     - ``l2dl_fast``, estimate
   * - Macro power for the drop, ``fakeram_256x64``
     - 4.0 mW
     - 4.71 mW
   * - Macro power for the drop, two-port macros
     - 2.0 mW
     - 2.36 mW
   * - Workload power
     - 62.4 mW
     - about 73 mW
   * - Static drop, worst rail
     - 0.50%
     - about 0.59%
   * - Share of the 3% left to the top
     - 2.50% (17.5 mV)
     - about 2.41% (16.9 mV)

The estimate scales every part of the power of run r39 by 1,176/1,000. That overstates the leakage (1.77 mW) and leaves out the cells that a faster layout adds. A top that may take either grade must hold its own drop at the block's pins to the smaller share.

Clock tree and test
~~~~~~~~~~~~~~~~~~~

The clock tree, SLVT and scan limits are those of ``l2dl``.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - ``l2dl``, run r39
   * - Insertion delay, SS
     - 350 ps
     - 222.4 ps
   * - Skew, SS
     - 80 ps
     - 38.3 ps
   * - Clock tree above the leaves
     - M6 and M7
     - held
   * - SLVT share of the cells
     - 25%
     - 4.2%
   * - Scan chains
     - 16, balanced within one flop
     - 742 and 741 flops

Block cycles
~~~~~~~~~~~~

The limit stays at 12,000 core cycles for a block, as one engine allows. The cycle count of the same RTL and bench does not depend on the core period, so the workload is expected to take the 9,315 cycles of ``l2dl`` (run r39). A block then takes about 9.3 us instead of 11.0 us.

RTL freeze
----------

The RTL was first frozen at commit c6b2c6a with ``AES_ENGINES`` = 1, and the whole sign-off runs r08 and r10 were run on it. The second review then found that a key rewritten while a job waited gave that job the new key with the old COUNT (RC-3 in the design review). Its fix adds a staging register and a second loaded key to each slot, a key index through the walker and the job queue, and ``KEY_STATUS``, about 540 flops across four units (11,850 registers against 11,308). No placement or metal ECO can carry a change of that size, so the freeze was reopened for it and for the COUNT of a PDCP PDU shorter than its header. Two more changes followed while it was open: the reset synchronizer's scan bypass is built from cells, because synthesis had given it a path that the crossings check rejected (run r12), and a beat held in the walker's window keeps its release count, which removed a hang that the new tests found. The RTL is frozen again at commit f7834dc. The die stays at the frozen outline, 328.32 by 82.08 um (26,948.5 um\ :sup:`2`), in which the new netlist starts at 52.1% utilization. From here on a change is made as an ECO: the frozen RTL and scripts stay as they are, and the change is a patch in ``eco/`` with a sign-off configuration of its own. Release 1.1 was made so. Release 1.2 folds that change into the RTL and takes a full layout again, with one more RTL change: the macros' clock gates.

Spare cells for metal-only ECOs (release 1.5)
---------------------------------------------

From release 1.5 every level carries spare cells, so that a fault found after the base layers are made can be fixed by a change of the metal and via masks alone. The spares stand in small islands of LVT cells, which are fixed before the function's cells are placed. Each island ties its own inputs and holds a few logic gates, a buffer and hold-delay cells, and each strip island also holds a scan flop. The islands are the same in number and content at all three levels.

Content
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cell (``_ASAP7_75t_L``)
     - Strip island
     - Column island
     - Each level
     - Use in a fix
   * - ``INVx2``
     - 4
     - 2
     - 210
     - inversion
   * - ``NAND2x1``
     - 2
     - 1
     - 105
     - two-input logic
   * - ``NOR2x1``
     - 2
     - 1
     - 105
     - two-input logic
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     -
     - 44 each
     - a select between two terms, or four-input logic
   * - ``XOR2x1``
     - 1
     -
     - 44
     - a compare or parity term
   * - ``BUFx4``
     - 1
     - 1
     - 61
     - a longer net
   * - ``HB2xp67``
     - 1
     -
     - 44
     - hold delay for the fix's own paths
   * - ``HB4xp67``
     - 1
     - 1
     - 61
     - hold delay for the fix's own paths
   * - ``SDFHx1``
     - 1
     -
     - 44
     - a register or a pipeline stage
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - 1 each
     - 61 each
     - the island's tie nets
   * - All
     - 17
     - 8
     - 884
     -

There are 44 strip islands (``spare_s00`` to ``spare_s43``) and 17 column islands (``spare_c00`` to ``spare_c16``) at each level. A cell is named by its island and role, for example ``spare_s05_nand1``. The roles are ``inv0`` to ``inv3``, ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``aoi``, ``oai``, ``xor``, ``buf``, ``delay0`` (``HB2xp67``), ``delay1`` (``HB4xp67``), ``flop``, ``tielo`` and ``tiehi`` on the strip, and ``inv0``, ``inv1``, ``nand0``, ``nor0``, ``buf``, ``delay0`` (``HB4xp67``), ``tielo`` and ``tiehi`` in the columns. The tie nets are ``spare_sNN_low`` and ``spare_sNN_high``, and ``spare_cNN_low`` and ``spare_cNN_high``. The recipes are ``spare_strip_island`` and ``spare_column_island`` in ``flow/settings.tcl``, and ``flow/spares.tcl`` builds the islands.

An island is four rows high (1.08 um). On the placed DEF of run r44 a strip island is 2.43 um wide and a column island 0.59 um, and the 884 cells cover 88.2 um\ :sup:`2`, 1.3% of the cell area of ``l2dl`` after synthesis.

Drive and reach
~~~~~~~~~~~~~~~

A spare must drive the net of a fix within the 120 ps data transition limit at SS. ``make spare-drives`` times each spare on the kit's SS LVT Liberty with a 60 ps input transition and a load of ``SPARE_NET_UM`` of the placement estimate's signal wire (0.173 fF/um) and two input pins. At the default of 20 um the load is 4.97 fF.

.. list-table::
   :header-rows: 1

   * - Cell
     - Output transition at 20 um, SS
   * - ``INVx2``
     - 43.4 ps
   * - ``NAND2x1``
     - 75.3 ps
   * - ``NOR2x1``
     - 70.9 ps
   * - ``AOI22x1``
     - 77.5 ps
   * - ``OAI22x1``
     - 79.9 ps
   * - ``XOR2x1``
     - 72.3 ps
   * - ``BUFx4``
     - 25.0 ps
   * - ``HB2xp67``
     - 92.8 ps
   * - ``HB4xp67``
     - 98.5 ps
   * - ``SDFHx1``
     - 70.6 ps

The worst, 98.5 ps on ``HB4xp67``, leaves 21.5 ps to the limit. At 35 um (7.57 fF, ``make spare-drives SPARE_NET_UM=35``) the two delay cells reach 136.8 and 142.0 ps and fail, while the other spares stay within 107 ps. The delay cells are therefore meant for short nets, and a longer net takes the island's ``BUFx4``.

The reach of the islands follows from these drives and is set to 20 um (``spare_reach``). Every register of the function must have an island within 20 um, measured from the register's centre to the nearest cell centre of the island, so that the net from a spare to the register it serves stays within the drive above. ``make check-floorplan`` measures the reach over every placed register except the spares and the scan lockup latch. On the placed DEFs of runs r44 and r45 it gives:

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Worst distance
     - Register
     - Island
   * - ``l2dl``
     - 11,865
     - 18.72 um
     - ``u_desc_writer.cur_desc[43]``
     - ``spare_c14``
   * - ``l2dl_dual``
     - 12,137
     - 18.09 um
     - ``g_aes[0].u_aes_ctr.state[97]``
     - ``spare_s31``
   * - ``l2dl_fast``
     - 11,866
     - 19.05 um
     - ``u_egress.m_axi_wdata[122]``
     - ``spare_s43``

An earlier placement with one island in each column and the strip rows at its quarters (55 islands, 836 cells) missed the reach at 21.10, 21.45 and 20.15 um. The registers beyond it stood at the west and east edges and at the top of the columns.

Placement and keep-outs
~~~~~~~~~~~~~~~~~~~~~~~

The islands are inserted by ``flow/spares.tcl`` in the placement stage, after the unit regions are made and before the first global placement, and are fixed (FIXED in the DEF). The stage is chosen for four reasons.

- The function's cells must spread around fixed islands.
- The control region, where the registers of ``ahb_bridge`` go, exists only in this stage, and it chooses the islands whose flops take ``hclk``.
- The spare flops must exist before the chains are stitched and the ``scan_en`` tree is built.
- The ties and ``dont_touch`` must be set before any repair.

Under the macro row the islands stand in two staggered rows at 30% and 80% of the strip's height. A ``spare_pitch`` of 14.5 um gives 22 islands a row over the width between the side bands, and the second row is offset by half a pitch. Above the strip, each free column between macro halos takes an island 16 um below the core's top (``spare_column_depth``). A column taller than 2.2 x 16 um takes a second island halfway between that one and the column's foot. The free columns are the channels of the six macro pairs, the three gaps east of the buffer pairs and the two ends of the macro row. The six columns beside the 42 um ``fakeram_256x64`` macros are the tall ones, so each level has 17 islands in 11 columns.

An island is placed at the nearest free site to its aim, in whole rows and clear of these areas:

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Extent
   * - Macro halos
     - the floorplan's placement blockages (``halo``, 1.08 um)
   * - Tap cells
     - the box of each tap
   * - Edges with pins
     - a band of ``port_buffer_reach`` (5 um) plus four rows, 6.08 um, along the west, east and south core edges, left to the port buffers
   * - Clock roots
     - 10 um around each clock port (``spare_clock_keepout``), left to the clock tree's root

Tie-off
~~~~~~~

Each island has a ``TIELOx1`` and a ``TIEHIx1``, which drive its own low and high nets. These nets load only that island's cells, so a fix takes its constants within the island. The inputs of ``NAND2x1`` and ``OAI22x1`` spares are on the high net, and those of the other combinational spares on the low net. A NAND2 or NOR2 with one input moved to a function net is then an inverter of that net. The outputs of the combinational spares have no net. The combinational spares, the ties and both tie nets are ``dont_touch``, so that no repair changes them.

Scan
~~~~

The ``SDFHx1`` of each strip island is a scan flop of the chains, 44 at each level. Its D is on the island's low net. SE is connected to ``scan_en`` before the enable tree is built, so the tree reaches it through its buffers. CLK is connected to the net of the ``core_clk`` port before the clock tree is built, so the tree builder puts it on an ungated leaf. The flops of the two strip islands nearest the control region (``spare_hclk_islands``) take ``hclk`` instead. These are ``spare_s20`` and ``spare_s22`` at all three levels in runs r44 and r45, and they head chain 0 with the bridge's flops, ahead of the lockup latch. The stitching takes the spare flops by location with the rest and connects their SI and QN.

The spare flops are not ``dont_touch`` in any saved database, because the tree builder and the stitching connect them through the database. Each stage sets ``dont_touch`` on them by name (``keep_spare_flops``) while it repairs and clears it before it saves, so they are never sized. Hold repair may buffer their scan outputs.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains up to release 1.4
     - Chains from release 1.5, run r45
   * - ``l2dl``
     - 742 and 741 flops (11,859)
     - 744 and 743 flops (11,903)
   * - ``l2dl_dual``
     - 759 and 758 flops (12,131)
     - 761 and 760 flops (12,175)
   * - ``l2dl_fast``
     - 742 and 741 flops (11,860)
     - 744 flops (11,904)

The lengths are those that the placement stage reports (``scan: chains`` in its log), the same in runs r44 and r45, and the scan-shift check of run r45 shifts every chain through.

Power
~~~~~

The combinational spares and the ties do not switch, since their inputs are tied and their outputs open, and draw leakage alone. The spare flops take every edge of their clock on ungated leaves with a constant D, so they add clock-pin and leaf-wire power. The spares' share of each level's power is given in the run records.

The placed-cell goal of ``l2dl`` from release 1.2 was set for the function's cells, so it rises by the 884 spares to 61,884 in the level's sign-off configuration. Its power goal of 91.63 mW is kept.

Metal-only fixes
~~~~~~~~~~~~~~~~

A metal-only fix changes metal and via layers only. No cell is added, removed, moved or resized, and the fill stays as it is. The fix moves spare inputs from their island's tie nets to function nets and connects spare outputs to loads. A spare flop keeps its SI, SE and CLK and takes a new D, so the chains and the clock tree stay as released.

Where a fix makes a short path, its hold is repaired with the islands' delay cells. At a small load ``HB2xp67`` and ``HB4xp67`` delay an edge by about 14 and 27 ps at FF (``hold_delay_cells`` in the settings), so the two cells of a strip island give about 41 ps. The release 1.4 layouts kept 6.2 to 7.5 ps of hold slack at FF and those of release 1.5 keep 5.7 to 7.6 ps (run r45), which a rerouted clock trunk or a fix between a gated leaf and a spare can use up.

The sign-off's frozen check, with the released layout as its start and the base layers kept, judges the fix.

Related changes in release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four changes go with the new layouts.

- Thread count. The layout repeats exactly only at one thread count. ``FLOW_THREADS`` is one constant, five, for every level and target, and make does not take another value. It is written to ``build/flow_threads`` (``build/LEVEL/flow_threads``), which is an input of every stage from synthesis to the views, and the own checks' timing runs use it too. ``make signoff`` runs the three layouts side by side on 15 threads. In runs r44 and r45 the synthesized netlist and the floorplan DEF of each level are byte-equal to release 1.4's.
- Port buffers. ``port_buffer_reach`` is 5 um for every level, as the grade's has been since run r42, so that the lumped pin load of each level's hand-off model stands for its port nets. In run r44 placement pulled 161, 191 and 149 port buffers to their pins at ``l2dl``, ``l2dl_dual`` and ``l2dl_fast``.
- Cell name. The derivative's hand-off views carry the cell name ``l2dl_dual``, and those of ``l2dl`` and the grade keep ``l2dl`` (``HANDOFF_CELL``). The RTL top, the bench and the layout databases stay ``l2dl`` at every level. Integration notes, section Derivative, lists the files.
- Hold repair. Hold cells are added only at ends that miss the margin, after the tree, after global routing and in the ECO rounds, because about half of the hold cells of release 1.4 padded ends that already met it. The margin is 10 ps at every stage (``hold_margin`` and ``eco_hold_margin``), not the 5 ps of earlier releases. Without the padding, sign-off read the worst macro-input hold of ``l2dl`` at +0.5 ps in run r44, where the ECO stage's own extracted timing read +5.5 ps, so a margin of 10 ps leaves sign-off about 5 ps. Run r45 signs off +5.7, +7.6 and +7.6 ps at FF.

Hold recovery at its causes (release 1.6)
-----------------------------------------

The release 1.5 layouts hold 1,773, 2,481 and 1,934 hold cells at ``l2dl``, ``l2dl_dual`` and ``l2dl_fast`` (run r45). Two of the classes that ``make buffers`` counts come from the clock structure and the constraints rather than from short data paths, and release 1.6 removes them at their causes. RTL, bench, locked limits, outlines, pins, ``hclk``'s tree and its insertion at the hand-off, the spare islands and the thread count stay as in release 1.5.

Shift
~~~~~

In shift both clock ports take one tester clock, so a word that the bridge launches on ``hclk`` is timed for hold into the core register behind it. ``hclk``'s leaves arrive about 124 ps before ``core_clk``'s at SS, and the layouts of release 1.5 padded 410, 884 and 585 such ends. With ``scan_en`` held high every scan flop loads SI, and the library gives the hold arcs of the D pin of ``SDFHx1`` to ``SDFHx4`` only under ``!SE``. The timer does not apply that condition to a check, so the shift constraints state it: no hold check in shift from ``hclk`` to the D pin of a ``core_clk`` scan flop. The exception is one command with its reason, in shift only and for hold only. SI, SE, the lockup latch, the reset synchronizers (``DFFASRHQNx1``, not scan flops) and the macro pins keep their checks, and ``hclk``'s tree is not lengthened, since that would move the AHB arcs of every hand-off model. The scan-shift check shows ``scan_en`` at 1 on every SE pin at every shift edge.

Capture cycles are not a mode of this block. A capture pulse with ``scan_en`` low that clocked ``hclk`` and ``core_clk`` on one tester edge would time these paths again, so the test program pulses the two clocks in separate capture cycles, as for any pair of domains whose trees are not balanced to each other.

Macro clocks
~~~~~~~~~~~~

Every SRAM's clock passes a clock gate in its wrapper (18 gates for the 13 macros), which the tree stage hangs from the tree one level above the nearest register leaf. In release 1.5 each of those nets missed the slew aim with the gates' wires, so every gate got a clock buffer of its own, and that buffer took back the level that the gate was given. At FF, with the grade's derates and the reconvergence credit, the worst hold path into each macro has its launching register clocked 28.2 ps earlier to 2.1 ps later than the macro (mean 11.9 ps earlier, ``make clock-lead`` on run r45's ``l2dl``).

Before the first layout the gates' own buffer was to hang one tree level higher, from the net above the gates' net, so that the macro path loses one tree buffer against the register path. That level is 33 to 34 ps of late delay at FF in run r45 (``clkbuf_2_*`` into ``clock_macro_tap_*``), less the longer wire to the buffer and less the reconvergence credit of the shorter common path, so about 20 to 25 ps of lead was expected in hold terms. At SS the level is about 50 ps, which the skew aim of the clock-tree check (80 ps at SS over every register and macro clock pin, 34.8 ps in run r45) takes. The write paths into the macros pay about that at SS, against +127.6 to +138.3 ps of slack in run r45, and keep at least +30 ps. Delay cells cover the rest.

The grade's 60 ps on clock nets bounds that lead. The macros sit in one row along the north edge, so a buffer hung from the upper net drives, or is driven through, a wire across much of the block, and its input reached 104 ps at SS in run r47, where it stood beside the gates. Sign-off holds the tree's inner pins to the data limit, so the clock-tree check reads the transition on every clock-net pin against 60 ps. As built, each buffer is tried at six places, in fifths of the way from the upper net's sink nearest to its gates up to the gates,, and stands nearest the gates where its input and the gates' clock pins meet 50 ps at SS on the placement estimate (``clock_inner_slew``, 10 ps under the limit for routing). Where no place on the upper net meets that, the buffer hangs on the gates' own net, as in release 1.5. Gates more than 40 um apart get a buffer for each group (``macro_tap_span``). Any clock net whose pins still miss the aim has its driver taken one size up, up to four rounds. From release 1.9 a net that misses it after that gets a second driver of the same size on the same input net, beside the loads that lie nearer the net's farthest load than its driver, and those loads move to it (``clkbuf_clone_N``). Run r48 placed the buffer beside the upper net's sink instead, which lost the lead, and runs r47 to r50 give what each step did.

Correlation and margin
~~~~~~~~~~~~~~~~~~~~~~

The flow repairs on the layout tool's own extraction, and sign-off extracts the same wires with OpenROAD's extractor and the kit's rules, as the hand-off parasitics are made. On run r45's final layouts, ``make hold-correlation`` times hold at FF with both in one session. The hand-off parasitics read every class worse, at most by:

.. list-table::
   :header-rows: 1

   * - End class
     - ``l2dl``
     - ``l2dl_dual``
     - ``l2dl_fast``
   * - Macro inputs
     - 6.6 ps
     - 7.1 ps
     - 8.4 ps
   * - Register D pins
     - 4.4 ps
     - 4.3 ps
     - 4.4 ps
   * - Scan inputs (shift)
     - 3.9 ps
     - 4.3 ps
     - 2.5 ps
   * - Input ports
     - 2.2 ps
     - 2.9 ps
     - 3.2 ps

The nets' totals agree within about 2% (``clknet_2_1_0_core_clk``: 13.55 against 13.44 fF and 1,735 against 1,757 ohm), so the difference lies in how each extractor distributes the same resistance and capacitance, and it is largest on the clock nets into the macro gates. On the same parasitics sign-off's timer reads the gate stage of the worst macro path 0.6 ps slower than the layout tool's (22.3 against 21.7 ps). Both causes lie in the tools, and the layout tool's repair rounds extract the wires themselves, so the flow cannot repair on sign-off's parasitics without a stage of its own, which this release does not add. The hold margin is the worst difference over every class and level, 8.4 + 0.6 = 9.0 ps, rounded up to 10 ps, so it stays at 10 ps in the tree, route and ECO stages.

Aims
~~~~

Each class's aim follows from its cause, written before the first layout of this release. The ``hclk`` shift class loses its checks and aims at none. The macro-input class aims at half of run r45's, since the lead takes about 12 ps off a need of about 25 to 40 ps a pin. The other classes keep their causes and the margin, so they aim at run r45's counts. A class that misses its aim stays in the run records with its cause.

.. list-table::
   :header-rows: 1

   * - Hold cells (run r45 -> aim)
     - ``l2dl``
     - ``l2dl_dual``
     - ``l2dl_fast``
   * - Macro inputs
     - 694 -> 347
     - 779 -> 390
     - 670 -> 335
   * - Register D from ``hclk`` in shift
     - 410 -> 0
     - 884 -> 0
     - 585 -> 0
   * - Scan inputs
     - 302 -> 302
     - 223 -> 223
     - 311 -> 311
   * - From input ports
     - 255 -> 255
     - 318 -> 318
     - 213 -> 213
   * - Same and other leaf
     - 112 -> 112
     - 277 -> 277
     - 155 -> 155
   * - All
     - 1,773 -> 1,016
     - 2,481 -> 1,208
     - 1,934 -> 1,014

The placed-cell goal of each level is run r45's placed cells less its hold cells, plus the aim, plus 1% for the spread of the other cells between layouts (up to 430 cells between releases 1.4 and 1.5 at the grade): 60,383 at ``l2dl`` (61,884 before), 69,823 at ``l2dl_dual`` and 59,873 at ``l2dl_fast``. The goals stand in the levels' sign-off configurations and are not loosened afterwards. Power is not expected to fall by much, since most of the removed cells sit on words that change only on register writes, and the records give it at each level.
