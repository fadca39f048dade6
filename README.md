# l2dl

l2dl is the downlink layer-2 data-plane engine of an automotive telematics modem. It takes decoded NR transport blocks from the HARQ buffer on a 128-bit AXI4-Stream, stores them in a ping-pong buffer, walks their MAC, RLC and PDCP headers, deciphers every complete PDCP data PDU with AES-CTR (NEA2) or SNOW 3G (NEA1), and writes the block and linked MAC, RLC and PDCP descriptor lists to system memory through a 128-bit AXI4 write master. Software sets it up over AHB-Lite and is told of each block by one interrupt. It is one flat level in ASAP7 at 850 MHz with 13 SRAM macros, in a 4:1 strip closed to an automotive grade's aging and transition rules.

![l2dl, routed](doc/images/l2dl_routed.png)

## Status

The block is **signed off**: `make signoff` in a fresh clone of commit e049116 with an empty build folder ends `SIGNOFF PASS` (run r16, [runs/r16-signoff.rst](runs/r16-signoff.rst)), and the project's own checks in the same target all pass. The RTL was frozen at commit c6b2c6a, reopened for the fixes of a second design review (see [doc/design_review.rst](doc/design_review.rst)), and is frozen again at commit f7834dc, in the same die. CI (`.ci/run`) passed in a fresh clone with an empty HOME at commit 6f8f087 in about 14 minutes. Unless a row says otherwise, figures come from run r16 at commit e049116, at SS, 0.63 V, 100 C with the grade's derates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, `func` and `shift` | 850 MHz (1.176 ns) | setup slack +108.3 ps at SS (+114.1 ps register to register), +136.5 ps at FF | sign-off slack |
| Fabric clock `hclk` | 400 MHz, asynchronous | met in the same runs, crossings bounded by 1.176 ns | sign-off slack, crossings |
| Hold, every mode and corner | 0 | +10.1 ps at FF | sign-off slack |
| Aging and OCV derates in every mode | 1.08 late cells, 1.05 nets, 0.95 early, SRAMs 10% more | present in `func` and `shift` | sign-off sdc, `check-grade-sdc` |
| Maximum transition | 60 ps clock, 120 ps data | 35.1 ps clock (TT), 104.4 ps data (SS) | sign-off clocks, electrical |
| Clock tree above the leaves on M6 and M7 | only M6 and M7 | 4,615 um on M6 and M7, 69 um of pin access on M2 to M5 (at most 0.5 um a pin) | `check-clock-layers` |
| Insertion delay and skew at SS | 350 ps, 80 ps | 240.5 ps, 32.1 ps over every register and macro clock pin | `check-clock-tree` |
| Port budgets | 530 ps stream, 590 ps AXI, 1.0 ns AHB-Lite | held, port registers within 12.6 ps of the mean clock arrival | sign-off sdc, slack, clocks |
| Full scan, 16 balanced chains, clock gating | balanced within one flop | 16 chains of 741 flops, shifted through | `check-scan-shift` |
| SLVT share | 25% of cells | 2.4% of the synthesized netlist (1.5% of the final one in r14) | `check-slvt` |
| Outline and starting utilization | 4:1, 52% | 328.32 x 82.08 um (4.000), 52.2% | `check-outline` |
| Signal and supply layers | signals M1 to M7, M8 and M9 for power | held | sign-off routing |
| Static IR drop per rail | 3% | 1.28% VDD, 1.30% VSS | sign-off ir |
| DRC and LVS | no error beyond a stock block's | 0 markers, 0 opens and shorts | sign-off drc, lvs |
| Block cycles, workload | 12,000 with one AES engine | 9,315 | sign-off goals |
| Die area, frozen outline | 26,949 um2 | 26,949 um2 (328.32 x 82.08 um) | sign-off goals |
| Instances | about 50,000 (an estimate) | 50,620 cells at synthesis, 70,720 placed cells | sign-off size, placement |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.89%, 99.72%; 29 of 30 and 19 of 20 | sign-off coverage, mutants |
| Equivalence of the placed netlist with the RTL | proved | proved in 26 s (CI) | `make equiv` |

`AES_ENGINES` is 1. The full RTL synthesized to 58,371 cells with two engines and 48,894 with one at the first freeze, and scan, the tree, hold buffers and repair add many instances after that, so one engine comes nearest the planned 50,000 instances. The requirements give 12,000 block cycles for one engine. The second review's fixes added about 540 flops (a staging register and a second loaded key in each key slot, and `KEY_STATUS`), and the layout adds slew buffers (about 9,000), hold buffers (about 6,000), the clock tree, the scan enable tree and port buffers, so the instance count is well above the estimate.

What is open or weak:

- Two mutants survive, in `cipher_ctl` and `hdr_walker`. [doc/verification.rst](doc/verification.rst) explains why neither changes an output with one AES engine. The three mutants of the new key logic that survived run r14 are caught by case `keys`.
- The bench checks the key rules black-box and relies on how far the walk runs when a ring is full; the limits of test `rekey` are in [doc/verification.rst](doc/verification.rst).
- The SRAMs have typical-only Liberty, so timing, power and drop on paths through them are estimates, and they are black boxes in DRC and LVS. The DRC deck ran on a sample of the die's windows, as the command does at this size.
- The equivalence proof holds `scan_en` and `scan_mode` low and leaves glitches and crossings unchecked. The RTL reads no array past its end, and an x of the RTL is left free in the proof. The sign-off RTL check rests 3 of 37,142 compare points (`u_tb_buffer.west_length[1]` to `[3]`) on random simulation. Their cause is in [doc/verification.rst](doc/verification.rst).
- The hand-off models cover the func mode at SS and FF. Their delay arcs carry no derate, so the top must derate the block's cell as every other. The exported constraints are exact for setup at SS and hold at FF alone (run r17).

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
| `signoff/` | sign-off configuration and the locked limits |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with the ASAP7 platform of the installed flow under `$FLOW_HOME`. Only a `SIGNOFF PASS` of that command counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model self-test, committed cases against the generator, the bench and mutation checks of the sign-off command, the flow through placement with its floorplan check and early sign-off, and the equivalence proof |
| `make place` | synthesis, floorplan, grid, scan swap, placement and scan stitching |
| `make finish` | clock tree, routing, ECO, fill, final netlist and parasitics |
| `make gds` | the GDS, with the kit's cells merged |
| `make views` | LEF abstract, SS and FF Liberty, self-contained constraints of both modes and the scan-chain order |
| `make check-views` | the hand-off views held to the GDS, the netlist and the sign-off report |
| `make signoff` | rebuilds everything and runs the whole sign-off and the project's own checks |
| `make checks` | the project's own checks alone |

`build/` holds every result and is not committed. Each stage saves a database and a DEF, and is redone when the content of its inputs changes.
