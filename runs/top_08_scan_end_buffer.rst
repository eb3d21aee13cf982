==================================================
Top run 08: a repeater of its own for far scan ends
==================================================

Release run 02 failed the top's sign-off on 15 pins over the 320 ps slew
limit at SS, worst 387 ps at ``output1912/A``. The routed repair moves each
scan chain's end to the flop nearest its port (``flow/scripts/scan_end.tcl``);
at the top four chains then end 84.5 to 143.7 um from their ports, on flops
whose outputs also feed the miss unit's logic. The wire to the port slowed
those outputs, and the repair's rounds that buffered them lost 34 ps of setup
and were undone (``pins at or over limits 57`` after its last round).

Change (``flow/scripts/scan_end_buffer.tcl``, sourced by the routed repair
after the clock leaves are split): each scan-out port fed straight from a flop
that is over 50 um away gets a BUFx4 (RVT) beside the flop, which alone drives
the wire to the port; the new buffers are legalized alone and their nets
routed again. No bank chain ends over 24.1 um from its port, so the bank's
layout does not change.

Run: the routed repair and final stages of release run 02's top (its routed
database at commit ``eab2240``) were run again with the change, in a scratch
work folder, and sign-off was run on the result with ``--only
electrical,slack,equiv``:

    Scan ends given a buffer of their own: 4
    [INFO RCX-0910] Routed: ... pins at or over limits 25.
    PASS  equiv        6 of 6 items passed, 48 s
    PASS  electrical   13 of 13 items passed, 352 s
    PASS  slack        36 of 36 items passed, 352 s
    figures: period_ns=1.0667 setup_slack_ns=0.021887 hold_slack_ns=0.005298
    SIGNOFF PARTIAL tilapia_ldu (not signed off): 3 passed

The whole sign-off and the project's own checks were not run on this layout,
and no clean run has been made with the change; both stay open.
