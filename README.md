# l2dl

l2dl is the downlink layer-2 data-plane engine of an automotive telematics modem. It takes decoded NR transport blocks from the HARQ buffer on a 128-bit AXI4-Stream, stores them in a ping-pong buffer, walks their MAC, RLC and PDCP headers, deciphers every complete PDCP data PDU with AES-CTR (NEA2) or SNOW 3G (NEA1), and writes the block and linked MAC, RLC and PDCP descriptor lists to system memory through a 128-bit AXI4 write master. Software sets it up over AHB-Lite and is told of each block by one interrupt. It is one flat level in ASAP7 at 850 MHz with 13 SRAM macros, in a 4:1 strip closed to an automotive grade's aging and transition rules.

![l2dl, routed: the layout of release 1.2 (run r33; the release run rebuilt it from the same inputs), from `make readme-picture`](doc/images/l2dl_routed.png)

## Release 1.2

Release 1.2 is a full layout of the RTL that holds the change of release 1.1, with the buffering and power that the first closure left behind recovered. The function, the locked limits, the outline and the pins are those of release 1.1. Release 1.2 is commit be8a9c9, tagged `v1.2`, and is **signed off**. A fresh clone of it beside the locked limits, with an empty build folder, rebuilt every result at the flow's default of six threads (the final layout byte-equal to that of run r33), and `signoff run signoff/l2dl.toml --release` on that build ended `SIGNOFF PASS` with the release bars and every recorded figure equal to the one recorded from run r33. The first `make signoff` there lost its sign-off step to the machine's memory when the release run was started beside it; `make signoff` again on the same build, with every stage's inputs unchanged, ended `SIGNOFF PASS` with every own check and view check passing (run r34, [runs/r34-release.rst](runs/r34-release.rst)). The figures had been recorded from run r33 before the clone. CI passed on a fresh clone of 1eb6b0c, the release code, in 1,304 s beside run r33, and on 902a4f8 (the records of this release) in 778 s on an otherwise idle machine; commits after be8a9c9 change documents, the picture and records, and the comparison of the model arcs with its check (run r36), which changes no view.

What changed:

- Fold. The change of release 1.1 is part of `rtl/` and `tb/` (commit 483f1ce), and `tb/` is the locked release 1.1 bench. The ECO's patches, script, make rules, sign-off level and CI step have left the repository; they stay in the history with runs r24 to r26. `make signoff` signs off one level, `l2dl`. The three functional flops that release 1.1 left outside scan are in the chains (742 and 741 flops); the `reset_sync` flops stay out. `make equiv` proves the placed netlist of the folded RTL (in CI).
- RTL. Each macro's clock is gated by its access enable through `clock_gate` in its SRAM wrapper (18 gates for 13 macros, `scan_en` on their test enable). In the baseline the macros' clock pins took 41.2 of the macros' 42.9 mW of view power, while the workload uses each macro in 0.3 to 10% of cycles (run r27).
- Layout. Setup repair changes only the cells of failing paths; scan chains visit their leaves by clock arrival; delay cells (`HB2xp67` to `HB4xp67`) take the place of buffer chains for hold at macro inputs and port registers; the scan enable tree is planned with strong upper levels; cells whose output misses 100 ps at placement take the next drive of their kind before slew repair; placement density 0.75; hold margin 5 ps; the macros' gates stand beside them, one tree level above the nearest register leaf; the pins are placed from a table of release 1.1's pins. Each change came from a line of a report, as the run records say ([runs/r27-baseline.rst](runs/r27-baseline.rst) to [runs/r33-recovery5.rst](runs/r33-recovery5.rst)).
- Hand-off. The SPEF comes from OpenROAD's extractor with the kit's rules, as sign-off extracts (`make spef`); the layout tool's extraction read about 9% more wire capacitance, and the exported constraints timed with it missed sign-off's slack by 4 to 10 ps (runs r28, r29). The timing models keep underated delay arcs and derated setup and hold arcs, and the integration notes keep telling the top to derate the block's instance.

| Goal (`signoff/l2dl.toml`) | Goal | Release 1.1 (r26) | Baseline (r27) | Release 1.2 (r33, r34) |
|---|---|---|---|---|
| Placed cells | at most 61,000 | 66,722 | 67,078 | 60,286 |
| Workload power | at most 91.63 mW (90% of the baseline) | 101.66 mW | 101.81 mW | 62.38 mW |

The goals were written from the baseline run r27 before the first recovery run (commit 17af0d6) and not changed. Four recovery runs decided something (r28 to r31, with r32 and r33 for the views and the pins); the power goal was met from r28 and the cell goal from r31.

| Figure (sign-off and `make buffers`) | Release 1.1 (r26, r19) | Baseline (r27) | Release 1.2 (r33) |
|---|---|---|---|
| Setup repair cells | 4,445 | 4,706 | 0 |
| Slew and load buffers | 7,219 | 7,850 | 5,050 |
| Hold cells (of them delay cells) | 3,309 | 2,800 | 2,658 (288) |
| Hold cells at macro inputs | 1,146 | 727 | 1,159 |
| Macros (stated 42 mW and views) | 84.86 mW | 84.86 mW | 45.56 mW |
| Clock, sequential, combinational cells | 4.17, 9.68, 2.95 mW | 4.24, 9.68, 3.03 mW | 4.12, 10.19, 2.51 mW |
| Internal, switching, leakage | 52.84, 5.06, 1.76 mW | 52.92, 5.13, 1.77 mW | 13.67, 4.94, 1.77 mW |
| Setup slack, SS | +107.9 ps | +93.8 ps | +49.1 ps |
| Hold slack, FF | +11.4 ps | +10.1 ps | +6.2 ps |
| Static drop, worst rail | 1.30% | 1.30% | 0.50% |

Closed in release 1.2: the fold (with the bench lock, the three flops in scan and the project's equivalence proof of the folded RTL), both recovery goals, the hand-off views of the 1.2 layout with the view checks passing and the arc table of `make view-arcs` in the integration notes, the pins of release 1.1, and the findings P-1 to P-5 of the review of the plan ([doc/design_review.rst](doc/design_review.rst)).

Open or weak in release 1.2, besides the points below that all releases share:

- The macros' lead over the registers was not kept. Hung one tree level above the nearest register leaf, the macro gates missed the slew limit on long nets (r28, r29); from r30 the gates of such a net sit behind a clock buffer of their own, which takes most of the lead back, and the hold cells at the macro inputs are 1,159, more than the baseline's 727 (P-5).
- Hold slack is +6.2 ps at FF, after a hold margin of 5 ps in every stage (+10.1 ps in the baseline, at 8 ps).
- The hold cells on the bridge's write data into the register file in shift (about 420, across the asynchronous clocks timed together in shift) were not reduced.
- The stages time with the layout tool's extraction, about 9% heavier in wire capacitance than sign-off's, so they repair somewhat more than sign-off needs.
- The pins come from a table of release 1.1's DEF; `place_pins` and its edge rules are no longer run, and a new port would need the table written again. Nothing checks the pins against release 1.1 in `make signoff`; they were compared once, shape for shape (r33).
- A failure of a macro's clock gate that only wastes power (a gate left open) is not seen by the bench, only by the power figure.
- Run r30's sign-off was stopped after 21 checks, when r31 had passed the same stages.

At the release the SS timing model's hold arc at `s_axis_tdata` was listed here as 15.2 ps below the block's own. Run r36 traced it to the comparison, which had read the register's hold time of -7.6 ps as +7.6 ps. The models were right, and no setup or hold arc of either model differs from the block's by more than 0.21 ps. `make check-views` now holds every model arc to the block's own.

## Release 1.1

Release 1.1 ends an AHB-Lite transfer that is in flight when `core_rst_n` falls with the two-cycle ERROR response, within five `hclk` edges and whether or not `core_clk` runs, where release 1.0 held it with wait states for the whole core reset. The bridge sees `core_rst_n` through a reset synchronizer of its own in the `hclk` domain, its settle count restarts while the core is not ready, and the register file stays quiet for 32 core cycles after reset (8 before), so that no transfer is performed twice or answered for another down to 100 MHz of `hclk` ([doc/interface.rst](doc/interface.rst), section Resets; [doc/design_review.rst](doc/design_review.rst), review of the change for release 1.1).

The change was made as an ECO on the routed layout of release 1.0, up to commit 50fd044. The 1.0 RTL, bench and scripts were unchanged then, so `make` rebuilt the 1.0 database. The RTL and bench changes are `eco/rtl.patch` and `eco/bench.patch`, which make applies to a copy under `build/eco1/src` and synthesizes as the equivalence reference. `flow/eco1.tcl` adds 33 cells to the released database beside the registers they join, with every start cell locked, and routes the changed nets incrementally; the views of 1.1 are built from that layout by the 1.0 rules. `signoff/l2dl_eco1.toml` signs it off with the same locked limits, a frozen table (ports, pins, pin order, outline, placement, clock tree, M8, M9, V7 and V8 of the 1.0 layout) and its own goals (run r24, [runs/r24-eco1.rst](runs/r24-eco1.rst)).

| ECO figure | Goal | Release 1.1 |
|---|---|---|
| Cells added | at most 100 | 33 |
| Cells removed | at most 100 | 0 |
| Start cells moved | 0 | 0 |
| Cells resized | 0 | 0 |
| Nets rerouted | at most 150 | 71 |

Release 1.1 is commit 50fd044, tagged `v1.1`. A fresh clone of commit 33a8e96 with an empty build folder rebuilt the 1.0 database, applied the ECO and ran `make signoff`: `SIGNOFF PASS` for `l2dl` and for `l2dl_eco1`, with every own check and view check passing at both levels (run r25, [runs/r25-signoff.rst](runs/r25-signoff.rst)). Commit 50fd044 adds only the crossing entry of the new synchronizer to `signoff/l2dl_eco1.toml`, and `signoff run signoff/l2dl_eco1.toml --release` at that commit, on the same build, ended `SIGNOFF PASS` with the release bars (run r26, [runs/r26-release.rst](runs/r26-release.rst)). CI passed on 33a8e96 in a fresh clone with an empty HOME in 1,062 s, with the 1.1 bench among its steps, and again on 2bcbe49 (the records of these runs) in 1,122 s.

Closed in release 1.1: the bus stall at a core reset (E-1 to E-3 of the review of the change, each with a test that fails on the 1.0 RTL), the RING_FULL count (the interface now says when the bit is set, and the 1.1 bench holds each ring case's count to the range the model derives from that rule, run r23), and the SLVT share read from the final netlist at both levels. The ECO held every frozen item and met its goals.

Open or weak in release 1.1, besides the points of release 1.0 below:

- The 1.1 bench cannot show the case in which the bridge sees a core reset only at the second `hclk` edge, since RTL simulation has no metastability, and it does not show how much of the register file's 32 quiet cycles is needed (copies quiet for 16 or 24 cycles also pass at 100 MHz). The margin rests on the derivation in the interface.
- The error acknowledge that the core gives a request from before its reset is no longer reached in ACCESS (branch coverage 99.63%), as the verification notes explain.
- The three new flops of the bridge and the register file and the two of the new reset synchronizer are outside the scan chains, which are the same as in release 1.0.
- The RING_FULL ranges of `ringfull` (3 to 9) and `ringwait` (7 to 12) are wide, and the order rules they rest on were read from the RTL, not proved. The frozen 1.0 bench still asks only for at least one report.
- The sign-off RTL check rests 3 of 37,157 compare points (`u_tb_buffer.west_length[1]` to `[3]`) on random runs, one more than in release 1.0.
- The ECO's gates were written by hand from the RTL. The sign-off equivalence and RTL checks prove them; the project's own equivalence job (`make equiv`, in CI) still proves only the placed 1.0 netlist. The ECO's incremental routing gave the release build an `hclk` insertion range 0.5 ps narrower than a development build of the same script, with equal sign-off figures; the cause was not looked into.
- `make signoff` ran at 33a8e96; at the release commit only `l2dl_eco1` was signed off again (r26), as nothing else changed.
- The goals of the ECO were written while its script was being brought up, before any frozen figure had been measured, and were not changed after (run r24). The timing models' arc table in the integration notes is that of release 1.0, since `make view-arcs` was not run on the 1.1 views.

## Release 1.0

Release 1.0 is commit 7f8e69f, tagged `v1.0`. A fresh clone of it with an empty build folder rebuilt every result, `make signoff` ended `SIGNOFF PASS` with every own check and view check passing, and `signoff run signoff/l2dl.toml --release` on the same build ended `SIGNOFF PASS` with the release bars (run r21, [runs/r21-release.rst](runs/r21-release.rst)). Up to the fold its database was built and signed off by `make signoff`, as the first of the two levels.

## Status

Release 1.2 is **signed off**. Unless a row says otherwise, figures are those of run r33 (commit 1eb6b0c) and of the release run r34 at commit be8a9c9, which rebuilt the same layout, at SS, 0.63 V, 100 C with the grade's derates. Releases 1.0 and 1.1 are signed off; their figures are in [runs/r21-release.rst](runs/r21-release.rst) and [runs/r26-release.rst](runs/r26-release.rst). The RTL was frozen at commit c6b2c6a, reopened for the fixes of a second design review, frozen again at f7834dc, changed for the review of the landed design (commits 65eaf76 and 1404f4e), and again by the fold of release 1.1 and the macros' clock gates of release 1.2, all in the same die (see [doc/design_review.rst](doc/design_review.rst)).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, `func` and `shift` | 850 MHz (1.176 ns) | setup slack +49.1 ps at SS, +126.2 ps at FF | sign-off slack |
| Fabric clock `hclk` | 400 MHz, asynchronous | met in the same runs, crossings bounded by 1.176 ns | sign-off slack, crossings |
| Hold, every mode and corner | 0 | +6.2 ps at FF | sign-off slack |
| Aging and OCV derates in every mode | 1.08 late cells, 1.05 nets, 0.95 early, SRAMs 10% more | present in `func` and `shift` | sign-off sdc, `check-grade-sdc` |
| Maximum transition | 60 ps clock, 120 ps data | 31.9 ps clock, 106.5 ps data (SS) | sign-off clocks, electrical |
| Clock tree above the leaves on M6 and M7 | only M6 and M7 | held, macro gates driving their macro alone | `check-clock-layers` |
| Insertion delay and skew at SS | 350 ps, 80 ps | 222.4 ps, 38.3 ps over every register and macro clock pin | `check-clock-tree` |
| Port budgets | 530 ps stream, 590 ps AXI, 1.0 ns AHB-Lite | held, port registers within 18.5 ps of the mean clock arrival | sign-off sdc, slack, clocks |
| Full scan, 16 balanced chains, clock gating | balanced within one flop | 16 chains of 742 and 741 flops, shifted through, ordered by clock leaf and arrival | `check-scan-shift`, `check-scan-order` |
| SLVT share | 25% of cells | 4.2% of the final netlist | `check-slvt` |
| Outline and starting utilization | 4:1, 52% | 328.32 x 82.08 um (4.000), 52.16% | `check-outline` |
| Signal and supply layers | signals M1 to M7, M8 and M9 for power | held | sign-off routing |
| Static IR drop per rail | 3% | 0.50% VDD, 0.50% VSS | sign-off ir |
| DRC and LVS | no error beyond a stock block's | 0 markers, 0 opens and shorts | sign-off drc, lvs |
| Block cycles, workload | 12,000 with one AES engine | 9,315 | sign-off goals |
| Die area, frozen outline | 26,949 um2 | 26,949 um2 (328.32 x 82.08 um) | sign-off goals |
| Placed cells, power | 61,000, 91.63 mW (release 1.2 goals) | 60,286, 62.38 mW | sign-off goals |
| Instances | about 50,000 (an estimate) | 50,545 cells at synthesis, 60,286 placed | sign-off size, placement |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.89%, 99.63%; 29 of 30 and 19 of 20 | sign-off coverage, mutants |
| Equivalence | proved | final netlist against the synthesized one and against the RTL (sign-off equiv, rtl; 2 of 11,883 registers left to random runs); placed netlist against the RTL with x of the RTL free (CI) | sign-off equiv, rtl; `make equiv` |
| Hand-off views | GDS, LEF, SS Liberty with aging, netlist | built by `make gds spef views` and checked | `make check-views` |

`AES_ENGINES` is 1. The full RTL synthesized to 58,371 cells with two engines and 48,894 with one at the first freeze, so one engine comes nearest the planned 50,000 instances, and the requirements give 12,000 block cycles for one engine. The layout of release 1.2 adds 9,741 cells: 5,050 slew and load buffers, 2,658 hold cells, 640 in the scan enable tree, 604 in the clock tree and before the macro gates, 449 port buffers and 340 tie cells (`make buffers`'s script on run r33), so the placed count is above the estimate.

What is open or weak in every release:

- Two mutants survive, in `cipher_ctl` and `hdr_walker`. [doc/verification.rst](doc/verification.rst) explains why neither changes an output with one AES engine.
- In release run r21 no run used a record ring with SIZE above 12. Case `ringclip`, added after release 1.0, covers it, and run r25 signed off both levels with it. On an RTL without the clip the case stops at the bench's ring check, so its memory image and register differences there were not seen.
- The bench checks the key rules black-box and relies on how far the walk runs when a ring is full; the limits of test `rekey` are in [doc/verification.rst](doc/verification.rst).
- The SRAMs have typical-only Liberty, so timing, power and drop on paths through them are estimates, and they are black boxes in the GDS, DRC and LVS. The DRC deck ran on 60 of the die's 297 windows, as the command does at this size.
- The equivalence proof holds `scan_en` and `scan_mode` low and leaves glitches and crossings unchecked. The sign-off RTL check rests 2 of 37,142 compare points of release 1.0 (`u_tb_buffer.west_length[1]` and `[2]`) on random simulation; the likely cause is in [doc/verification.rst](doc/verification.rst).
- The hand-off models cover the func mode at SS and FF. Their delay arcs carry no derate, so the top must derate the block's cell as every other. The exported constraints are exact for setup at SS and hold at FF alone, and their readback check is loose at the other corners (run r17). The kit has one set of extraction rules, so there is one SPEF for every corner.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: units, data flow, clocks and resets, test, floorplan, grid and tree, grade, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, stream, processing rules, memory layout and records, registers, resets |
| [doc/integration.rst](doc/integration.rst) | hand-off views, clocks, port budgets, power and test set-up for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the test or run that covers each |
| [doc/verification.rst](doc/verification.rst) | reference model, testbench runs, coverage and mutants |
| [checks/README.rst](checks/README.rst) | the project's own checks and their pass rules |
| [runs/README.rst](runs/README.rst) | the table of layout runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools each step uses, with their versions |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers in `rtl/lib/` |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `model/` | Python reference model and the generator of the test cases |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated cases (`tests/cases/`), unit benches and check fixtures |
| `constraints/` | grade table and the `func` and `shift` constraints |
| `flow/` | floorplan, pins, grid, scan, placement, clock tree, routing, ECO, finishing and view scripts |
| `checks/` | the project's own checks of the targets that the sign-off command does not measure |
| `signoff/` | the sign-off configuration of `l2dl` and the locked limits |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with the ASAP7 platform of the installed flow under `$FLOW_HOME`. Only a `SIGNOFF PASS` of that command counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model self-test, committed cases against the generator, the bench and mutation checks of the sign-off command, the flow through placement with its floorplan check and early sign-off, and the equivalence proof |
| `make place` | synthesis, floorplan, grid, scan swap, placement and scan stitching |
| `make finish` | clock tree, routing, ECO, fill, final netlist and the layout tool's parasitics |
| `make spef` | the hand-off parasitics of the final layout, by OpenROAD's extractor |
| `make gds` | the GDS, with the kit's cells merged |
| `make views` | LEF abstract, SS and FF Liberty, self-contained constraints of both modes and the scan-chain order |
| `make check-views` | the hand-off views held to the GDS, the netlist and the sign-off report, and the timing models to the block's own arcs |
| `make signoff` | rebuilds everything and runs the whole sign-off, the project's own checks and the view checks |
| `make checks` | the project's own checks alone |
| `make view-arcs` | the timing models' arcs beside the block's own at SS and FF by port group, with the verdict of `make check-view-arcs` |
| `make buffers` | the cells that the layout added, by step, with hold buffers by endpoint and slew buffers by net |
| `make congestion`, `make congestion-picture` | the global router's congestion of the final layout, as figures and as the picture of run r18 |

`build/` holds every result and is not committed. Each stage saves a database and a DEF, and is redone when the content of its inputs changes.
