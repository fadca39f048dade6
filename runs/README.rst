Runs
====

Each run is named by its number and the last stage it reached. Slacks are
the worst over both modes and the three corners, in ps, on estimated wires
up to the tree and on extracted wires from routing on. Overflow counts the
global router's gcell edges short of tracks, and DRC the detailed router's
markers. Area is the standard-cell area that the layout step reports.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01-place
     - l2dl
     - place
     - 27.3 (func SS)
     - 0
     - not judged
     - not routed
     - not routed
     - 16603
     - r01-place.rst
   * - r02-cts
     - l2dl
     - cts
     - 60.3
     - 0
     - 14.6
     - not routed
     - not routed
     - 18007
     - r02-cts.rst
   * - r03-route
     - l2dl
     - global route, stopped
     - 66.3
     - 0
     - 14.7
     - 344 edges (22% of the die over capacity)
     - not routed
     - 18260
     - r03-route.rst
   * - r04-route
     - l2dl
     - detailed route
     - 109.8
     - 0
     - 7.0
     - 0
     - 769
     - 16248
     - r04-route.rst
   * - r05-final
     - l2dl
     - GDS, full sign-off
     - 107.4 (func SS)
     - 0
     - 9.0 (shift FF)
     - 0
     - 0
     - 16410
     - r05-final.rst
   * - r06-signoff
     - l2dl
     - GDS, full sign-off
     - 106.3 (func SS)
     - 0
     - 10.8 (shift FF)
     - 0
     - 0
     - 16446
     - r06-signoff.rst
   * - r07-final
     - l2dl
     - GDS, timing and limits sign-off
     - 106.3 (func SS)
     - 0
     - 8.6 (FF)
     - 0
     - 0
     - 16420
     - r07-final.rst
   * - r08-signoff
     - l2dl
     - GDS, whole sign-off on r07
     - 106.3 (func SS)
     - 0
     - 8.6 (FF)
     - 0
     - 0
     - 16420
     - r08-signoff.rst
   * - r09-place-buffers
     - l2dl
     - GDS
     - 88.5 (func SS)
     - 0
     - 10.3 (shift FF)
     - 0
     - 0
     - 15891
     - r09-place-buffers.rst
   * - r10-signoff
     - l2dl
     - GDS, whole sign-off on r09
     - 89.8 (func SS)
     - 0
     - 9.7 (shift FF)
     - 0
     - 0
     - 15891
     - r10-signoff.rst
   * - r11-review
     - l2dl
     - GDS, twice (die from the rule, then the frozen die)
     - 87.6 (func SS, frozen die)
     - 0
     - 9.3 (FF)
     - 0
     - 0
     - not kept
     - r11-review.rst
   * - r12-crossings
     - l2dl
     - GDS, whole sign-off failed on crossings
     - 106.9 (func SS)
     - 0
     - 10.1 (FF)
     - 0
     - 0
     - not kept
     - r12-crossings.rst
   * - r13-signoff
     - l2dl
     - GDS, whole sign-off with --record
     - 94.0 (func SS)
     - 0
     - 8.2 (shift FF)
     - 0
     - 0
     - 16296
     - r13-signoff.rst
   * - r14-signoff
     - l2dl
     - GDS, whole sign-off
     - 108.3 (func SS)
     - 0
     - 10.1 (shift FF)
     - 0
     - 0
     - 16458
     - r14-signoff.rst
   * - r15-signoff
     - l2dl
     - whole sign-off on r14 with the final tests
     - 108.3 (func SS)
     - 0
     - 10.1 (shift FF)
     - 0
     - 0
     - 16458
     - r15-signoff.rst
   * - r16-signoff
     - l2dl
     - GDS from a clean checkout, whole sign-off, SIGNOFF PASS
     - 108.3 (func SS)
     - 0
     - 10.1 (shift FF)
     - 0
     - 0
     - 16458
     - r16-signoff.rst
   * - r17-views
     - l2dl
     - hand-off views of a clean build of e049116, whole sign-off passed
     - 108.3 (func SS)
     - 0
     - 10.1 (shift FF)
     - not read
     - 0
     - 16458
     - r17-views.rst
   * - r18-congestion
     - l2dl
     - global-route map of the final layout of e049116
     - 107.9 (func SS)
     - 0
     - 10.2 (FF)
     - 0 (routed again by openroad)
     - 0
     - 16458
     - r18-congestion.rst
   * - r19-buffers
     - l2dl
     - GDS at 3592059, scan chains in leaf order; sign-off equiv, slack and electrical
     - 107.8 (func SS)
     - 0
     - 11.0 (shift FF)
     - not drawn
     - 0
     - 16115
     - r19-buffers.rst
   * - r20-record
     - l2dl
     - GDS of the bounded RTL with the scan chains in leaf order, figures recorded
     - 107.9 (func SS)
     - 0
     - 11.3 (FF)
     - not read
     - 0
     - 16186
     - r20-record.rst
   * - r21-release
     - l2dl
     - GDS from a clean checkout of 7f8e69f, whole sign-off and release run, SIGNOFF PASS
     - 107.9 (func SS)
     - 0
     - 11.3 (FF)
     - not read
     - 0
     - 16186
     - r21-release.rst
   * - r22-bench11
     - l2dl
     - bench only, the release 1.1 reset tests on the 1.0 RTL, on an 8-cycle quiet count and on the release 1.1 RTL
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - r22-bench11.rst
   * - r23-ringfull
     - l2dl
     - bench only, ``test=ringfull +then=ringclip`` traced, RING_FULL count
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - r23-ringfull.rst
   * - r24-eco1
     - l2dl_eco1
     - release 1.1 ECO on the 1.0 layout, its trial sign-offs and the sign-off of the final ECO
     - 107.9 (func SS)
     - 0
     - 11.4 (FF)
     - not read
     - 0
     - 16190
     - r24-eco1.rst
   * - r25-signoff
     - l2dl_eco1
     - both levels from a clean checkout of 33a8e96, ``make signoff``, SIGNOFF PASS for ``l2dl`` and ``l2dl_eco1``
     - 107.9 (func SS)
     - 0
     - 11.4 (FF, 1.1), 11.3 (FF, 1.0)
     - not read
     - 0
     - 16190
     - r25-signoff.rst
   * - r26-release
     - l2dl_eco1
     - release run of ``l2dl_eco1`` at 50fd044 on the build of r25
     - 107.9 (func SS)
     - 0
     - 11.4 (FF)
     - not read
     - 0
     - 16190
     - r26-release.rst
   * - r27-baseline
     - l2dl
     - GDS, whole sign-off: the folded RTL through the release 1.1 flow, SIGNOFF FAIL on the record check alone
     - 93.8 (func SS)
     - 0
     - 10.1 (shift FF)
     - not read
     - 0
     - 16169
     - r27-baseline.rst
   * - r28-recovery1
     - l2dl
     - GDS, whole sign-off: gated macro clocks, setup repair on failing paths, delay cells; SIGNOFF FAIL (electrical, goals: placed cells 62,820, record)
     - 47.2 (func SS)
     - 0
     - 10.8 (shift FF)
     - not read
     - 0
     - 15649
     - r28-recovery1.rst
   * - r29-recovery2
     - l2dl
     - GDS, whole sign-off: SIGNOFF FAIL (electrical: eight macro gate clock pins over the slew limit; goals: placed cells; record)
     - 52.3 (func SS)
     - 0
     - 6.6 (FF)
     - not read
     - 0
     - 15638
     - r29-recovery2.rst
   * - r30-recovery3
     - l2dl
     - GDS, sign-off stopped after 21 checks had passed, 61,213 placed cells
     - 49.1 (func SS, rounds on extracted wires)
     - 0
     - 8.0 (shift FF, rounds on extracted wires)
     - not read
     - 0
     - 15630
     - r30-recovery3.rst
   * - r31-recovery4
     - l2dl
     - GDS, whole sign-off: every weak driver sized at placement, hold margin 5 ps; SIGNOFF FAIL on the record check alone, goals met (60,369 cells, 62.35 mW)
     - 54.8 (func SS)
     - 0
     - 5.2 (FF)
     - not read
     - 0
     - 15641
     - r31-recovery4.rst
   * - r32-spef
     - l2dl
     - the layout of r31 with the hand-off SPEF from OpenROAD; SIGNOFF FAIL on the record check alone, every own and view check passing
     - 54.8 (func SS)
     - 0
     - 5.2 (FF)
     - not read
     - 0
     - 15641
     - r32-spef.rst
   * - r33-recovery5
     - l2dl
     - GDS, the layout of r32 with the pins of release 1.1; whole sign-off with --record, SIGNOFF PASS, own and view checks passing (60,286 cells, 62.38 mW)
     - 49.1 (func SS)
     - 0
     - 6.2 (FF)
     - not read
     - 0
     - 15649
     - r33-recovery5.rst
   * - r34-release
     - l2dl
     - GDS from a clean checkout of be8a9c9; release run SIGNOFF PASS; make signoff's sign-off killed out of memory beside it, then SIGNOFF PASS with every own and view check on the same build
     - 49.1 (func SS)
     - 0
     - 6.2 (FF)
     - not read
     - 0
     - 15649
     - r34-release.rst
   * - r35-rebuild12
     - l2dl
     - GDS and views from a clean checkout of be8a9c9 on this machine; no sign-off
     - 42.8 (func SS, ECO stage)
     - 0
     - 6.7 (FF, ECO stage)
     - not read
     - not read
     - not read
     - r35-rebuild12.rst
   * - r36-model-arcs
     - l2dl
     - views of a rebuild of release 1.2 (commit be8a9c9); ``make view-arcs`` and ``make check-views``, no sign-off
     - 48.7 (func SS, the views' timing)
     - not read
     - 6.2 (FF, the views' timing)
     - not read
     - not read
     - 15649
     - r36-model-arcs.rst
   * - r37-dual
     - l2dl_dual
     - GDS and views of the derivative's first layout; outline refrozen after a floorplan check failure; sign-off FAIL on the record alone, every own and view check passed
     - 42.6 (func SS)
     - 0
     - 7.5 (FF)
     - not read
     - 0
     - 16489
     - r37-dual.rst
   * - r38-record
     - both
     - l2dl rebuilt from synthesis (final DEF byte-equal to r35's); signoff --record at both levels, SIGNOFF PASS at each
     - 49.1 (l2dl), 42.6 (l2dl_dual)
     - 0
     - 6.2 (l2dl), 7.5 (l2dl_dual)
     - not read
     - 0
     - 15649, 16489
     - r38-record.rst
   * - r39-release
     - both
     - GDS, views and sign-off of both levels from a clean checkout of 0d217c5; make signoff SIGNOFF PASS at both levels with every own and view check; release runs SIGNOFF PASS at l2dl, then at l2dl_dual
     - 49.1 (l2dl), 42.6 (l2dl_dual)
     - 0
     - 6.2 (l2dl), 7.5 (l2dl_dual)
     - not read
     - 0
     - 15649, 16489
     - r39-release.rst
   * - r40-fast
     - l2dl_fast
     - first layout of the 1 GHz grade through the release 1.2 flow; sign-off FAIL on the bench's whole-nanosecond sweeps (with coverage, mutants and gate-level runs) and the record, timing met; readback check refined for output paths
     - 38.1 (func SS)
     - 0
     - 5.0 (FF)
     - not read
     - 0
     - 15695
     - r40-fast.rst
   * - r41-fast
     - l2dl_fast
     - the grade laid out again with its own RTL (40 quiet cycles); sign-off PASS with the record, every own check but the model arcs (0.53 ps optimistic on the stream inputs, whose port buffers stood far from their pins)
     - 37.0 (func SS)
     - 0
     - 6.6 (FF)
     - not read
     - 0
     - 15673
     - r41-fast.rst
   * - r42-fast
     - l2dl_fast
     - the grade's port buffers pulled to their pins; sign-off PASS with the record at the grade (and, on unchanged layouts, at l2dl and l2dl_dual), every own and view check passing
     - 21.1 (func SS)
     - 0
     - 6.8 (FF)
     - not read
     - 0
     - 15708
     - r42-fast.rst
   * - r43-release
     - all three
     - GDS, views and sign-off of the three levels from a clean checkout of 8f798f2; make signoff SIGNOFF PASS at each level with every own and view check; release runs SIGNOFF PASS at l2dl, l2dl_dual and l2dl_fast in turn
     - 49.1 (l2dl), 42.6 (l2dl_dual), 21.1 (l2dl_fast)
     - 0
     - 6.2 (l2dl), 7.5 (l2dl_dual), 6.8 (l2dl_fast)
     - not read
     - 0
     - 15649, 16489, 15708
     - r43-release.rst
   * - r44-spares
     - all three
     - spare islands (61, 884 cells) at every level, port buffers at their pins, five threads, hold repair only at ends under the 5 ps margin; sign-off PASS at l2dl with hold +0.5 ps at a macro input, 5 ps under the layout's own reading; l2dl_dual and l2dl_fast not signed off
     - 56.1 (l2dl), 36.0 and 31.0 (layout's own, l2dl_dual, l2dl_fast)
     - 0
     - 0.5 (l2dl, FF), 5.1 and 4.7 (layout's own)
     - not read
     - 0
     - 15643, 16509, 15664
     - r44-spares.rst
   * - r45-spares
     - all three
     - hold repaired to a 10 ps margin at ends that miss it, the layouts of release 1.5; signoff --record SIGNOFF PASS at every level, every own and view check passing (the readback run against the record's report)
     - 62.7 (l2dl), 40.1 (l2dl_dual), 32.1 (l2dl_fast)
     - 0
     - 5.7 (l2dl), 7.6 (l2dl_dual), 7.6 (l2dl_fast)
     - not read
     - 0
     - 15664, 16553, 15673
     - r45-spares.rst
   * - r46-release
     - all three
     - GDS, views and sign-off of the three levels from a clean checkout of 5ce6648; make signoff SIGNOFF PASS at each level with every own and view check; release runs SIGNOFF PASS at l2dl, l2dl_dual and l2dl_fast in turn; final DEFs byte-equal to run r45's
     - 62.7 (l2dl), 40.1 (l2dl_dual), 32.1 (l2dl_fast)
     - 0
     - 5.7 (l2dl), 7.6 (l2dl_dual), 7.6 (l2dl_fast)
     - not read
     - 0
     - 15664, 16553, 15673
     - r46-release.rst
   * - r47-hold
     - all three
     - GDS, views and sign-off; the shift exception and the macro gates' buffers one tree level up, beside their gates; SIGNOFF PASS at each level, but the clock-tree check, extended afterwards, fails on 27 clock pins over 60 ps at l2dl
     - 62.7 (l2dl), 50.7 (l2dl_dual), 33.7 (l2dl_fast)
     - 0
     - 8.9 (l2dl), 6.4 (l2dl_dual), 6.6 (l2dl_fast)
     - not read
     - 0
     - not read
     - r47-hold.rst
   * - r48-tap
     - all three
     - GDS; the gates' buffers beside the upper net's sink; macros clocked later, taken back; no sign-off
     - 45.3 (l2dl), 36.6 (l2dl_dual), 30.1 (l2dl_fast), flow's
     - 0
     - 10.1, 9.8, 10.1, flow's
     - not read
     - not read
     - not read
     - r48-tap.rst
   * - r49-slew
     - all three
     - GDS; the gates' buffers placed and the tree's drivers sized for 50 ps on every clock-net pin; clock-tree check passes at l2dl and l2dl_fast, fails at l2dl_dual (72.3 ps); no sign-off
     - not read
     - 0
     - not read
     - not read
     - not read
     - not read
     - r49-slew.rst
   * - r50-hold
     - all three
     - GDS, views and sign-off, the layouts of release 1.6; gates more than 40 um apart get a buffer each; SIGNOFF PASS at each level with every own and view check
     - 61.3 (l2dl), 52.3 (l2dl_dual), 30.9 (l2dl_fast)
     - 0
     - 6.9 (l2dl), 7.8 (l2dl_dual), 7.4 (l2dl_fast)
     - not read
     - 0
     - not read
     - r50-hold.rst
   * - r51-release
     - all three
     - GDS, views and sign-off of the three levels from a clean checkout of 6054901 (``v1.6``); release runs SIGNOFF PASS at l2dl, l2dl_dual and l2dl_fast in turn, every own and view check passing; final DEFs byte-equal to run r50's
     - 61.3 (l2dl), 52.3 (l2dl_dual), 30.9 (l2dl_fast)
     - 0
     - 6.9 (l2dl), 7.8 (l2dl_dual), 7.4 (l2dl_fast)
     - not read
     - 0
     - not read
     - r51-release.rst
   * - r52-mend
     - all three
     - GDS, views and sign-off on the mended RTL (key-busy distance, bridge reset), the layouts of release 1.7; the grade's first record missed the old placed-cell goal by 71 cells, goals moved by the change in synthesized cells; SIGNOFF PASS at each level with every own and view check
     - 27.5 (l2dl), 19.1 (l2dl_dual), 13.3 (l2dl_fast)
     - 0
     - 7.8 (l2dl), 7.9 (l2dl_dual), 8.3 (l2dl_fast)
     - not read
     - 0
     - not read
     - r52-mend.rst
   * - r53-release
     - all three
     - GDS, views and sign-off of the three levels from a clean checkout of 4c6c657 (``v1.7``), the first whole sign-off with the tests of release 1.7; release runs SIGNOFF PASS at l2dl, l2dl_dual and l2dl_fast in turn, every own and view check passing; final DEFs byte-equal to run r52's
     - 27.5 (l2dl), 19.1 (l2dl_dual), 13.3 (l2dl_fast)
     - 0
     - 7.8 (l2dl), 7.9 (l2dl_dual), 8.3 (l2dl_fast)
     - not read
     - 0
     - not read
     - r53-release.rst
   * - r54-stopped-reset
     - all three
     - GDS and views on the first mend of the core reset with ``core_clk`` stopped; ``l2dl`` recorded (SIGNOFF PASS), the spare check failed at ``l2dl`` and ``l2dl_fast`` on a root buffer placed past a spare island; the core reset reached 4,800 endpoints; other records stopped
     - 23.3 (l2dl)
     - 0
     - 7.9 (l2dl)
     - not read
     - 0
     - not read
     - r54-stopped-reset.rst
   * - r55-stopped-reset
     - all three
     - GDS, views and sign-off, the layouts of release 1.8; root buffers over their ports, the reset synchronizer's output on the handshake and quiet count only; SIGNOFF PASS at each level with every own and view check
     - 26.6 (l2dl), 20.9 (l2dl_dual), 21.1 (l2dl_fast)
     - 0
     - 8.5 (l2dl), 6.7 (l2dl_dual), 7.5 (l2dl_fast)
     - not read
     - 0
     - not read
     - r55-stopped-reset.rst
   * - r56-release
     - all three
     - GDS, views and sign-off of the three levels from a clean checkout of 1eb293d (``v1.8``), the first whole sign-off with the test ``stopped_core_reset``; release runs SIGNOFF PASS at l2dl, l2dl_dual and l2dl_fast in turn, every recorded figure equal, every own and view check passing; the test failing on the release 1.7 RTL at l2dl_dual and l2dl_fast
     - 26.6 (l2dl), 20.9 (l2dl_dual), 21.1 (l2dl_fast)
     - 0
     - 8.5 (l2dl), 6.7 (l2dl_dual), 7.5 (l2dl_fast)
     - not read
     - 0
     - not read
     - r56-release.rst
   * - r57-hclk-reset
     - all three
     - GDS, views and sign-off, the layouts of release 1.9; ``core_active`` gated by the core reset synchronizer, the request held back while the bridge's synchronizer shows the reset, a clone of a clock driver whose far loads miss the aim; SIGNOFF PASS at each level; readback failing at ``l2dl_dual`` and ``l2dl_fast`` and clock layers at ``l2dl_fast``
     - 30.0 (l2dl), 30.5 (l2dl_dual), 27.7 (l2dl_fast)
     - 0
     - 8.4 (l2dl), 8.6 (l2dl_dual), 7.3 (l2dl_fast)
     - not read
     - 0
     - not read
     - r57-hclk-reset.rst
   * - r58-release
     - all three
     - GDS, views and sign-off of the three levels from a clean checkout of e0f0c17 (``v1.9``); release runs SIGNOFF PASS at l2dl, l2dl_dual and l2dl_fast in turn, every recorded figure equal, final DEFs equal to r57's; the own checks failing as in r57
     - 30.0 (l2dl), 30.5 (l2dl_dual), 27.7 (l2dl_fast)
     - 0
     - 8.4 (l2dl), 8.6 (l2dl_dual), 7.3 (l2dl_fast)
     - not read
     - 0
     - not read
     - r58-release.rst
