Interface of l2dl
=================

l2dl receives decoded NR transport blocks on an AXI4-Stream slave, parses their MAC, RLC and PDCP headers, deciphers each complete PDCP data PDU in place, and writes the block and three descriptor lists to system memory through an AXI4 write-only master. Software configures it through an AHB-Lite slave and is told of completed blocks by one level interrupt. This document gives everything that is seen at the ports and in the registers. The internal structure is in the plan.

Ports
-----

All core-clock ports are sampled and driven on the rising edge of ``core_clk``. AHB-Lite ports and ``irq`` belong to ``hclk``. The two clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low. It is also ARESETn of both AXI interfaces.
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB-Lite reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - core
     - Transport-block bytes. Byte *i* of a beat is ``tdata[8i+7:8i]``, and byte 0 of the first beat is byte 0 of the block.
   * - ``s_axis_tkeep``
     - in
     - 16
     - core
     - Valid bytes of the last beat, contiguous from bit 0. Ignored on other beats, which carry 16 bytes.
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - Last beat of a transport block
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1
     - core
     - Stream handshake
   * - ``m_axi_aw*``
     - out
     -
     - core
     - Write address channel. ``awsize`` is 4 (16 bytes), ``awburst`` is INCR, ``awcache`` is 0011 and ``awprot`` is 000 on every request.
   * - ``m_axi_awready``
     - in
     - 1
     - core
     - Write address handshake
   * - ``m_axi_wdata``, ``m_axi_wstrb``, ``m_axi_wlast``, ``m_axi_wvalid``
     - out
     - 128, 16, 1, 1
     - core
     - Write data channel
   * - ``m_axi_wready``
     - in
     - 1
     - core
     - Write data handshake
   * - ``m_axi_bresp``, ``m_axi_bvalid``
     - in
     - 2, 1
     - core
     - Write response
   * - ``m_axi_bready``
     - out
     - 1
     - core
     - High whenever the core is out of reset
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - Interrupt, level, active high
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - test
     - Scan shift enable and test mode. Both are low in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - test
     - Scan chain inputs and outputs

Transport-block stream
----------------------

A transport block is the sequence of beats up to and including the beat with ``s_axis_tlast``. Its length is 16 bytes for each beat before the last, plus the number of ones in ``s_axis_tkeep`` of the last beat. A block holds at most 512 beats (8,192 bytes). ``s_axis_tready`` is low while ``CTRL.ENABLE`` is 0, while both halves of the transport-block buffer are occupied, and while the core is in reset. Beats of one block are accepted back to back. A write of 0 to ENABLE within a block stops ``s_axis_tready`` at once, and the rest of the block is taken when ENABLE is 1 again. One idle cycle of ``s_axis_tready`` may follow the last beat of a block.

A block that reaches 512 beats without ``s_axis_tlast`` is closed at 8,192 bytes and processed. The following beats are accepted and discarded up to and including the next ``s_axis_tlast``. ``STATUS.OVERSIZE`` is set two core cycles after the 512th beat is taken. The tail is taken also while both halves are occupied. A last beat with ``s_axis_tkeep`` of zero gives a block length that counts no byte of that beat.

Processing
----------

Blocks are processed and published in arrival order. For each block l2dl walks the MAC subheaders from byte 0, as defined below, writes one record to the MAC ring for every subPDU except padding, one record to the RLC ring for every MAC SDU whose LCID matches an enabled bearer context, and one record to the PDCP ring for every such RLC PDU that carries a complete PDCP PDU (RLC data PDU with SI = 00). The whole block, with deciphered bytes in place and every other byte unchanged, is written to one slot of the payload ring at the same offsets as in the block.

MAC subheaders
~~~~~~~~~~~~~~

A subheader starts with one byte of R (bit 7), F (bit 6) and LCID (bits 5 to 0). LCID classes follow TS 38.321 section 6.2.1 (Table 6.2.1-1, downlink):

.. list-table::
   :header-rows: 1

   * - LCID
     - Meaning
     - Subheader
     - Payload length
   * - 0 to 32
     - CCCH or logical channel SDU
     - 2 bytes (F = 0) or 3 bytes (F = 1)
     - L, 8 or 16 bits, big-endian
   * - 33 to 46
     - extended LCID or reserved
     - not decoded
     - walk ends with an error
   * - 47, 48, 51, 52
     - fixed-size MAC CE
     - 1 byte
     - 2
   * - 49
     - fixed-size MAC CE
     - 1 byte
     - 3
   * - 50, 53, 54, 55
     - variable-size MAC CE
     - 2 or 3 bytes
     - L
   * - 56, 58, 61
     - fixed-size MAC CE
     - 1 byte
     - 1
   * - 57
     - fixed-size MAC CE
     - 1 byte
     - 4
   * - 59, 60
     - fixed-size MAC CE
     - 1 byte
     - 0
   * - 62
     - fixed-size MAC CE
     - 1 byte
     - 6
   * - 63
     - padding
     - 1 byte
     - rest of the block, no record

The walk starts at offset 0 and moves to the offset after each payload. It ends without error at padding or when the offset equals the block length. It ends with ``STATUS.HDR_ERROR`` at an LCID of 33 to 46, when the subheader does not fit in the block, or when the payload runs past the block end. In the last two cases a MAC record with the error bit is written for that subPDU, with its length field holding the bytes that remain after the subheader (0 when the subheader itself does not fit). An error record never has the bearer-match bit, and no RLC record follows it. No cipher job is made for it either, so a length that runs past the block end on a ciphered bearer leaves no keystream behind for the next block; the length is checked against the block length before any record or job of the subPDU is made. The F field of a record is bit 6 of the subheader's first byte, also for one-byte subheaders. The bytes after the point where a walk ends are written to the payload ring unchanged.

RLC and PDCP headers
~~~~~~~~~~~~~~~~~~~~

A MAC SDU (LCID 1 to 32) whose LCID equals the LCID of a bearer context with ENABLE set is an RLC PDU of that bearer. When several contexts match, the lowest-numbered one is used. RLC headers follow TS 38.322 section 6.2.

.. list-table::
   :header-rows: 1

   * - Bearer mode
     - Header bits, first byte first
     - Length
   * - UM, SI = 00
     - SI(2) R(6)
     - 1
   * - UM, 6-bit SN
     - SI(2) SN(6), then SO(16) when SI is 10 or 11
     - 1 or 3
   * - UM, 12-bit SN
     - SI(2) R(2) SN(12), then SO(16) when SI is 10 or 11
     - 2 or 4
   * - AM, 12-bit SN
     - D/C(1) P(1) SI(2) SN(12), then SO(16) when SI is 10 or 11
     - 2 or 4
   * - AM, 18-bit SN
     - D/C(1) P(1) SI(2) R(2) SN(18), then SO(16) when SI is 10 or 11
     - 3 or 5
   * - AM, D/C = 0
     - control PDU (STATUS)
     - whole PDU

UM PDUs count as data PDUs (D/C = 1 in the record). An AM control PDU and a segment (SI other than 00) get an RLC record and nothing else. The record of an AM control PDU has D/C, SI, SN and SO all 0. An RLC PDU shorter than its header gets an RLC record and nothing else. Its fields are read with the bytes past the PDU end taken as 0.

The data field of a complete RLC data PDU is a PDCP PDU, with headers from TS 38.323 section 6.2: D/C(1) R(3) SN(12) in 2 bytes, or D/C(1) R(5) SN(18) in 3 bytes. A PDCP control PDU (D/C = 0) gets a PDCP record with COUNT 0 and the SDAP bit 0, and is never deciphered. A data PDU gets a PDCP record with its COUNT. A data PDU shorter than its PDCP header gets a PDCP record with COUNT 0 and is not deciphered, and an empty data field reads as D/C = 0. The SDAP bit of a data PDU's record is the context's SDAP bit, also when the PDU is too short to hold the SDAP byte. When the context has SDAP set, one SDAP header byte follows the PDCP header and stays in the clear (TS 38.323 section 5.8).

COUNT
~~~~~

COUNT is derived from the received SN and the context's RX_DELIV by the rule of TS 38.323 section 5.2.2.1, with the PDCP SN length *n* of the context and a window of 2^(n-1):

- RCVD_HFN is HFN(RX_DELIV) + 1 if RCVD_SN < SN(RX_DELIV) - 2^(n-1),
- HFN(RX_DELIV) - 1 if RCVD_SN >= SN(RX_DELIV) + 2^(n-1),
- and HFN(RX_DELIV) otherwise. HFN arithmetic is modulo 2^(32-n).
- COUNT is RCVD_HFN followed by RCVD_SN.

Software maintains RX_DELIV. l2dl never writes it.

Deciphering
~~~~~~~~~~~

A PDCP data PDU on a bearer with ALG of NEA1 or NEA2 is deciphered from the first byte after the PDCP header (after the SDAP byte when SDAP is set) to the end of the PDU, when that range holds at least one byte. The record's deciphered bit is then set. ALG of NEA0 or 3, control PDUs, segments and empty ranges leave the bytes unchanged.

NEA2 is AES-128 in counter mode as 128-EEA2 in TS 33.401 Annex B. The first counter block is COUNT(32) BEARER(5) DIRECTION(1) followed by 90 zero bits, and each further block adds one to its 64 least significant bits. Keystream byte *j* of a block is byte *j* of its AES output. NEA1 is 128-EEA1 of TS 33.401 Annex B, SNOW 3G initialised with the key and IV = (COUNT, BEARER || DIRECTION || 0^26, COUNT, BEARER || DIRECTION || 0^26) as in the SNOW 3G specification, section 4. Keystream word z1 gives bytes 0 to 3, most significant byte first. Payload byte *k* of the range is XORed with keystream byte *k*.

A PDU's bearer match (LCID and ENABLE), its context fields (mode, SN lengths, SDAP, ALG, key slot, BEARER, DIRECTION and RX_DELIV) and its key are taken together, in the cycle in which its RLC header is parsed, from the registers and the key loaded in the slot at that time. The PDU keeps them for its COUNT, its records and every keystream byte, whatever software writes afterwards. A context write or key load during a block therefore applies from some later PDU, and which PDU is first is not defined, but every PDU is deciphered wholly with one key and the context it was parsed with. A PDU parsed between two register writes sees the first and not the second, so a change that spans registers (key slot and RX_DELIV, say) is made where no PDU of the bearer arrives, or by the key-slot switch below.

Key words are written into a staging register of the slot. A write of word 3 loads the four staged words, as last written, into the slot: PDUs parsed after the load use the new key, and PDUs parsed before it keep the key they were parsed with. Each slot holds two keys, the loaded one and the one before it, so the load takes place within two cycles of the write, unless a PDU parsed before the slot's previous load has still not started its keystream. The load then waits until every such PDU has started, which takes at most the keystream time of the jobs ahead of it, or longer while a ring is full or the memory holds back writes. PDUs parsed meanwhile use the key loaded before. ``KEY_STATUS`` bit *s* is 1 from the write of word 3 until the load has taken place. A further write of word 3 while a load waits makes no second load, and words written while a load waits become part of the key that it loads. Only a write of word 3 loads a key, and words 0 to 2 alone change nothing that a PDU uses.

To change the key of a bearer during operation, software writes the new key into the slot that no enabled bearer uses, reads ``KEY_STATUS`` until the slot's bit is 0, and then writes the bearer's CFG with that key slot and its new ALG, BEARER or DIRECTION. Every PDU is then parsed either wholly with the old context and key or wholly with the new ones.

Memory
------

System memory holds four rings. Each is described by four registers: BASE, SIZE (log2 of the number of slots), WRITE_INDEX and READ_INDEX. Indexes are 16-bit counters that wrap at 65,536. The slot of index *i* is *i* modulo 2^SIZE. A ring is full when WRITE allocation minus READ_INDEX, modulo 65,536, is 2^SIZE or more. Software consumes slots up to WRITE_INDEX and then writes READ_INDEX.

.. list-table::
   :header-rows: 1

   * - Ring
     - Slot size
     - SIZE range
     - BASE alignment
     - Slot address
   * - 0, payload
     - 8,192 bytes
     - 0 to 8
     - 4 KB (bits 11:0 ignored)
     - BASE + slot x 8,192
   * - 1, MAC records
     - 16 bytes
     - 0 to 12
     - 16 bytes (bits 3:0 ignored)
     - BASE + slot x 16
   * - 2, RLC records
     - 16 bytes
     - 0 to 12
     - 16 bytes
     - BASE + slot x 16
   * - 3, PDCP records
     - 16 bytes
     - 0 to 12
     - 16 bytes
     - BASE + slot x 16

SIZE values above the range are taken as the largest. Each block takes one payload slot, written from byte 0 to its length rounded up to 16 bytes. Bytes of the last beat beyond the block length have their strobes low. A block of length 0 is written as one beat with every strobe low. Records of one ring are written to consecutive slots in the order the walker finds them. A ring's BASE and SIZE are written only while ``CTRL.ENABLE`` is 0 and every block received has been published.

A block is published when its payload, every record and every link of it have been written and have received their write responses. Publishing sets each WRITE_INDEX to the number of slots, modulo 65,536, that the published blocks have taken in that ring, increments BLOCK_COUNT and sets ``STATUS.BLOCK_DONE``. Software may read a block's slots only after it is published.

Record format
~~~~~~~~~~~~~

Every record is 16 bytes, little-endian:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 7
     - Descriptor, as below
   * - 8 to 11
     - Next: byte address of the next record of the same list in the same block, or 0 for the last record
   * - 12 to 13
     - Block sequence: the payload-ring index of the block
   * - 14
     - Kind: 1 MAC, 2 RLC, 3 PDCP
   * - 15
     - 0

MAC records of a block form one list. RLC records form one list for each bearer context, and so do PDCP records. A record is first written with Next = 0. When the next record of its list is written, the Next field of the earlier record is written as a separate 4-byte write (strobes 0x0F00 of a single beat).

Offsets and lengths are in bytes from the start of the block. A field of 13 bits holds the low 13 bits of its offset or length.

.. list-table:: MAC descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - 12:0
     - Subheader offset
   * - 25:13
     - Payload offset (first byte after the subheader, at its full size also when it does not fit in the block)
   * - 38:26
     - Payload length (L, or the fixed CE size)
   * - 44:39
     - LCID
   * - 45
     - F
   * - 46
     - Bearer match: an RLC record follows for this SDU
   * - 49:47
     - Bearer context number when bit 46 is set, else 0
   * - 50
     - Error: the walk ended at this subPDU
   * - 63:51
     - 0

.. list-table:: RLC descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - 12:0
     - RLC PDU offset (the MAC payload offset)
   * - 25:13
     - RLC PDU length
   * - 28:26
     - Bearer context number
   * - 30:29
     - SI
   * - 31
     - D/C (1 for data, always 1 in UM)
   * - 49:32
     - SN, 0 when the header has none
   * - 63:50
     - SO, bits 13:0, 0 when the header has none

.. list-table:: PDCP descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - 12:0
     - PDCP PDU offset
   * - 25:13
     - PDCP PDU length
   * - 28:26
     - Bearer context number
   * - 29
     - D/C
   * - 30
     - SDAP header present
   * - 31
     - Deciphered
   * - 63:32
     - COUNT (0 for control PDUs)

Ring full and overflow
~~~~~~~~~~~~~~~~~~~~~~

When a record or a payload slot is needed and its ring is full, l2dl waits until software frees a slot and sets ``STATUS.RING_FULL``. The walk goes on until 128 records of the full ring are waiting, and then stops with the PDUs it has parsed. Blocks behind it wait, and ``s_axis_tready`` falls once both buffer halves are occupied. When the records already allocated to the block being written fill the whole ring (allocated slots of this block equal 2^SIZE), no slot can be freed before it is published, so the record is dropped instead, the list it belonged to ends at the record before it, and ``STATUS.RING_OVERFLOW`` is set. The block is still published.

Payload slots and records are taken in two separate sequences. Payload slots are taken in block order, each when the first beat of its block is ready to be written, which can be before the block ahead of it is published. Records are written one at a time, those of a block only after the block ahead of it has been published, and a record that waits holds back every later record of every ring. The order between records of different rings within a block is not defined. A payload wait and a record wait can therefore be in progress at the same time.

Each wait sets ``STATUS.RING_FULL`` once, in the cycle in which it begins. A wait begins when a slot is needed and its ring is full, and it ends with the first READ_INDEX write that leaves that ring not full. The bit is not set again while the wait lasts, so a bit cleared during a wait stays clear until another wait begins. A write of 1 in the cycle in which a wait begins leaves the bit set. A dropped record does not set it.

The number of times software finds the bit set therefore depends on when it clears the bit and frees slots. Waits that begin between a clear and the next read of STATUS are seen as one. Software that clears the bit and then writes the READ_INDEX registers one after another can find it set again although no block was published meanwhile. This happens when a write ends the wait on one ring and l2dl then needs a slot of another ring that is still full because its own READ_INDEX has not been written yet. That is a new wait. Software that frees slots only when it finds the bit set sees it at least as often as software that each time frees every published slot of all four rings at once, because each of those frees is needed for l2dl to go on.

Write responses
~~~~~~~~~~~~~~~

A write response other than OKAY or EXOKAY sets ``STATUS.AXI_ERROR`` two core cycles after the response is taken. Nothing is retried, and the block is published as usual. Payload bursts are at most 16 beats and never cross a 256-byte boundary of the slot. Record writes and links are single beats. Requests and data are issued in the same order, at most 8 requests are outstanding, and ``m_axi_wvalid`` may rise before or after ``m_axi_awvalid`` of its request.

Registers
---------

Registers are 32 bits wide at word addresses. Only word transfers (``ahb_hsize`` = 2) are accepted; other sizes end with an ERROR response after one wait state, without crossing into the core, and change nothing. Reads of unmapped addresses return 0, and writes to them are ignored. Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C3244xx
     - bits 7:0 hold the number of AES engines
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE: blocks are accepted
   * - 0x008
     - STATUS
     - W1C
     - 0
     - bit 0 BLOCK_DONE, 1 OVERSIZE, 2 AXI_ERROR, 3 RING_FULL, 4 HDR_ERROR, 5 RING_OVERFLOW
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - bits 5:0, one for each STATUS bit
   * - 0x010
     - BLOCK_COUNT
     - RO
     - 0
     - bits 15:0, blocks published
   * - 0x014
     - KEY_STATUS
     - RO
     - 0
     - bits 1:0, one for each key slot: a load of the slot waits
   * - 0x040 + 16 r
     - RING r BASE
     - RW
     - 0
     - byte address. The bits below the alignment read back as written.
   * - 0x044 + 16 r
     - RING r SIZE
     - RW
     - 0
     - bits 3:0, log2 of the number of slots
   * - 0x048 + 16 r
     - RING r WRITE_INDEX
     - RO
     - 0
     - bits 15:0
   * - 0x04C + 16 r
     - RING r READ_INDEX
     - RW
     - 0
     - bits 15:0
   * - 0x100 + 16 b
     - BEARER b CFG
     - RW
     - 0
     - see below
   * - 0x104 + 16 b
     - BEARER b RX_DELIV
     - RW
     - 0
     - COUNT of the first PDCP SDU not yet delivered
   * - 0x200 + 16 s + 4 w
     - KEY s word w
     - WO
     - 0
     - key bytes 4w to 4w+3, byte 4w in bits 31:24, into the slot's staging register; a write of word 3 loads the key (see Deciphering). Reads return 0.

*r* is 0 to 3, *b* is 0 to 7 and *s* is 0 or 1.

.. list-table:: BEARER CFG
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 5:0
     - LCID
     - 1 to 32
   * - 6
     - ENABLE
     - the context takes part in matching
   * - 8
     - RLC_AM
     - 0 UM, 1 AM
   * - 9
     - RLC_SN_LONG
     - UM: 0 for 6-bit SN, 1 for 12-bit. AM: 0 for 12-bit, 1 for 18-bit
   * - 10
     - PDCP_SN_LONG
     - 0 for 12-bit SN, 1 for 18-bit
   * - 11
     - SDAP
     - a downlink SDAP header follows the PDCP header of data PDUs
   * - 13:12
     - ALG
     - 0 NEA0, 1 NEA1, 2 NEA2, 3 as NEA0
   * - 14
     - KEY_SLOT
     - key slot 0 or 1
   * - 20:16
     - BEARER
     - bearer identity for the cipher
   * - 21
     - DIRECTION
     - direction bit for the cipher

``irq`` is high while any STATUS bit and its IRQ_ENABLE bit are both set. A STATUS bit set by an event in the same core cycle as a write of one to clear it stays set. ``irq`` follows the core-side level through a two-flop synchronizer, so it rises and falls a few ``hclk`` cycles after the STATUS change.

Register access timing
~~~~~~~~~~~~~~~~~~~~~~

Every transfer to l2dl crosses into the core clock and back. ``ahb_hreadyout`` is low from the data phase until the core has answered, 5 ``hclk`` cycles at 400 MHz, and up to 7 when the address phase comes less than two ``hclk`` cycles after the end of the previous transfer to l2dl. Transfers with ``ahb_htrans`` of IDLE or BUSY, or with ``ahb_hsel`` low, complete with zero wait states and OKAY. An ERROR response takes two cycles, ``ahb_hreadyout`` low then high, with ``ahb_hresp`` high in both.

Resets
------

Each reset is asserted asynchronously and released synchronously, two cycles of its own clock after the port rises, plus one cycle for each unit's registered copy. After it leaves reset the register file answers no request for 32 core cycles in ``l2dl`` and ``l2dl_dual`` (8 in release 1.0) and for 40 in ``l2dl_fast``. The bridge can raise a request in the ``hclk`` cycle in which it sees a core reset and withdraws it at most three ``hclk`` cycles after the fall. The quiet cycles let that request fall before the core answers again for any ``hclk`` of 100 MHz or more, as derived under Quiet cycles below.

The bridge sees the core's reset in two ways. The register file's ``core_active`` flag reaches it through a two-flop synchronizer, and ``core_rst_n`` itself reaches it through a reset synchronizer clocked by ``hclk`` and a registered copy. Neither needs a ``core_clk`` edge to fall. The flag is gated by the output of the core's own reset synchronizer, which the port clears at once, so it is high only while the core is out of its last reset, whichever clock was stopped during that reset. The bridge takes the core as ready only when the flag is high and its own view shows no core reset, and raises a request only while its reset synchronizer's output is high. The register file's side of the crossing takes the reset from the synchronizer's output as well as from its registered copy, so at the first ``core_clk`` edge after any core reset it gives no answer. It raises no request until 4 ``hclk`` cycles after it has left its own reset and seen the core ready, and the count starts again whenever the core is not ready. A request stays up through a reset of the bridge until the core answers it, also while ``core_clk`` is stopped, and the next request is raised only after that answer has been seen and has fallen. A core reset withdraws the request instead, and the quiet cycles keep the core from answering it. An answer to a request from before either reset is therefore never taken for the answer to a later one.

In the table, E1, E2 and so on are the rising ``hclk`` edges after ``core_rst_n`` falls. The fall clears the bridge's reset synchronizer at once, and its output reaches the registered copy within 1.176 ns, the budget that the constraints give the port. The copy therefore shows the reset from E1 when the fall comes at least 1.176 ns before E1, and from E2 in every case, since a capture at E1 that goes metastable settles within the cycle. From there a transfer waiting on the core moves to the first ERROR cycle at the next edge (E3 at the latest) and to the second at the edge after (E4), and the master samples the end of the transfer at E5. ``core_active`` falls with the port too, but it reaches the bridge only through its two-flop synchronizer, one to two edges after the registered copy.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``core_rst_n`` low
     - ``s_axis_tready``, ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` fall at once and stay low until the core has left reset. Both buffer halves are freed, partly received or processed blocks are lost, and every register, key and index returns to its reset value. An AXI transaction in progress is abandoned, as AXI4 allows at ARESETn.
   * - Access while the core is in reset
     - Ends with an ERROR response and is not performed, with or without ``core_clk``. This holds for every transfer whose data phase begins after E1 (E2 at a fall close to E1), until the bridge sees the core ready again: 3 ``hclk`` cycles after ``core_rst_n`` rises at the earliest, and not before ``core_active``, which falls with the port, has risen again after the core's reset and quiet cycles and passed the synchronizer. That needs ``core_clk``. A transfer offered in the 4 cycles after that is held with wait states and then performed once.
   * - Access in flight when ``core_rst_n`` falls
     - Ends as the core's answer says if that answer reached the bridge first. Otherwise it ends with an ERROR response, however short the reset and whether or not ``core_clk`` runs. ``ahb_hresp`` rises by E3 at the latest, and the last cycle of the response (``ahb_hreadyout`` and ``ahb_hresp`` high) is sampled at E5 at the latest. A request that the core had not yet taken is not performed, a write performed before the reset is cleared by it, and every later transfer is performed exactly once with its own answer. Release 1.0 held the transfer with wait states until a few cycles after the core had left reset, and for the whole reset while ``core_clk`` was stopped.
   * - ``hresetn`` low
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. ``irq`` is low. A request already passed to the core is completed there exactly once and its response dropped. The core keeps working. ``hresetn`` may be low for any time, also for less than one ``hclk`` period.
   * - First transfers after ``hresetn`` rises
     - The bridge leaves reset at the third rising ``hclk`` edge after ``hresetn`` rises. Until then no part of the response to a transfer from before the fall is driven, and ``ahb_hreadyout`` is high with OKAY while no transfer of l2dl is in its data phase. A transfer whose address phase falls in the cycles before the bridge has left reset is held with wait states and then performed.
   * - First beat after ``core_rst_n`` rises
     - ``s_axis_tready`` rises only when the stream logic is out of reset, so a beat offered in the first cycle after the release waits and is stored.

``hclk`` may stop while the core works. Register transfers and ``irq`` go on when it runs again. A core reset may come and go while ``hclk`` is stopped. The bridge's view of it was cleared by the port, so it shows the reset from the first ``hclk`` edge after the restart until the third. A transfer offered then ends with ERROR and is not performed, and so does one whose address phase came before the stop, since no request is raised while the synchronizer's output is low. From then on the bridge takes the core as ready if it has left reset, and transfers are performed after the usual 4 cycles. A transfer is thus never performed on the strength of flags from before the stop.

Quiet cycles
~~~~~~~~~~~~

The case to cover is a short ``core_rst_n`` pulse under a transfer that the bridge starts at the edge where it first sees the reset. The register file can leave reset right after the pulse while the bridge's request is still high. If the register file arms itself before the request reaches it and then takes it, the write is performed although the bridge has ended the transfer with ERROR. The core must therefore register its first answer only after the withdrawn request has passed its synchronizer.

The terms are counted from the fall, with *N* quiet cycles, core period *Tc* and ``hclk`` period *Th*. The first ``core_clk`` edge of the release can follow the fall at once.

.. list-table::
   :header-rows: 1

   * - Path
     - Term
     - Bound
   * - Core, earliest answer
     - release through the reset synchronizer
     - 2 core edges
   * -
     - the register file's registered copy of its reset
     - 1 core edge
   * -
     - quiet cycles
     - *N* core edges
   * -
     - answer registered
     - 1 core edge
   * - Request, latest fall seen by the core
     - withdrawal by the bridge
     - 3 *Th*
   * -
     - crossing, bounded by the constraints
     - 1 *Tc*
   * -
     - two-flop synchronizer, with one edge lost to metastability
     - 3 *Tc*

The first answer is registered at the (*N* + 4)th core edge after the fall, no earlier than (*N* + 3) *Tc* after it. The synchronized request is low no later than 3 *Th* + 4 *Tc* after the fall. The rule is therefore that 3 *Th* + 4 *Tc* must not exceed (*N* + 3) *Tc*, or 3 *Th* must not exceed (*N* - 1) *Tc*.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l2dl``, ``l2dl_dual``
     - ``l2dl_fast`` with 32 cycles
     - ``l2dl_fast``
   * - Core period *Tc*
     - 1.176 ns
     - 1.000 ns
     - 1.000 ns
   * - Quiet cycles *N*
     - 32
     - 32
     - 40
   * - Earliest answer, (*N* + 3) *Tc*
     - 41.16 ns
     - 35.00 ns
     - 43.00 ns
   * - Request low at 100 MHz, 30 ns + 4 *Tc*
     - 34.70 ns
     - 34.00 ns
     - 34.00 ns
   * - Three ``hclk`` cycles at 100 MHz, against *N* - 1
     - 25.5 against 31 core cycles
     - 30 against 31 core cycles
     - 30 against 39 core cycles
   * - Margin at 100 MHz
     - 6.46 ns
     - 1.00 ns
     - 9.00 ns
   * - Slowest ``hclk``, *Th* = (*N* - 1) *Tc* / 3
     - 82.3 MHz (12.15 ns)
     - 96.8 MHz (10.33 ns)
     - 76.9 MHz (13.00 ns)

At 1 GHz, 32 cycles would hold only down to 96.8 MHz, with one core cycle to spare at 100 MHz, so ``l2dl_fast`` is quiet for 40 cycles. That leaves more margin than ``l2dl`` has, and its first answer after a short pulse comes 43 ns after the fall, against 41.2 ns in ``l2dl``. Software sees the quiet cycles only as ERROR responses until the bridge sees the core ready, as after any core reset.

Scan
----

With ``scan_mode`` high the reset synchronizers are bypassed and both reset ports act directly. With ``scan_en`` high every scan flop shifts from its chain input. There are 16 chains from ``scan_in[k]`` to ``scan_out[k]``, balanced within one flop. The chain order is given by the netlist written at hand-off.
