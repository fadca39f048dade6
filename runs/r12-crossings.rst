r12-crossings: a consensus term in the reset bypass
===================================================

``KEY_STATUS`` added a read-only register, and the layout closed with more
margin than r11 (setup 106.9 ps at SS, hold 10.1 ps at FF, no router
markers). The whole sign-off then failed the crossings check, which had
passed on every earlier layout::

   FAIL  crossings    7 of 8 items passed
         fail reset/core_rst_n: core_rst_n to u_egress.b_seen: stage 1 of 2
         (u_egress.b_seen) must feed one flip-flop of its own clock and nothing
         else, ... core_rst_n to u_ingress.beat_valid ...

The check found ``core_rst_n`` reaching the unit reset registers and the
flops behind the port handshakes, which are gated by the synchronizer's
output, along a combinational path. Synthesis had mapped the synchronizer's
scan bypass ``scan_mode ? rst_in_n : stage2_n`` to one AO222 with the
redundant consensus term ``rst_in_n & stage2_n``::

   AO222x2_ASAP7_75t_SL (.A1(scan_mode), .A2(core_rst_n), .B1(...), .B2(stage2),
                         .C1(core_rst_n), .C2(stage2))

With ``scan_mode`` held at 0 the function is ``stage2_n``, but the third
term is not blocked by the case analysis, so the path is structurally
there. Earlier netlists happened to map the mux without it. The bypass is
now an ``INVx1`` and an ``AO22x1`` instance in ``reset_sync``, which
synthesis keeps as they are. The crossings check passes on layout r13.

Every other check of the r12 run passed, apart from ``record`` (the figures
of the new netlist, recorded again in r13) and the open block-cycle goal.
