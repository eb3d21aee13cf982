=========================================
Bank run 08: whole sign-off at the freeze
=========================================

The routed bank of run 07 was signed off again after the RTL freeze, with the
queue assertions guarded by the reset pin, the mutant runs simulating the
read-modify-write buffer as written, and the bench's added ECC, eviction and
protocol cases. The layout was not rebuilt: the bank's RTL, constraints and
layout scripts were unchanged since run 07. The run was made at commit
47f9621 with ``signoff run signoff/ldu_bank.toml -j 8``.

The first of two runs failed only because the pending row for gate-level
simulation no longer covered a failure, since the guarded assertions let every
gate-level run pass. With the row removed the second run gave the verdict
below. These are its last lines:

    PASS  gatesim      22 of 22 items passed, 247 s
    PASS  drc          3 of 3 items passed, 306 s
    PASS  mutants      3 of 3 items passed, 306 s
    PASS  ir           2 of 2 items passed, 328 s
    figures: ... setup_slack_ns=0.012908 hold_slack_ns=0.004456 ...
    SIGNOFF PASS ldu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The following table compares the two whole runs of the bank.

========================  ==================  ==================
Figure                    Run 07              Run 08
========================  ==================  ==================
Verdict                   FAIL                PASS
Setup slack (SS)          12.9 ps             12.9 ps
Hold slack (FF)           4.5 ps              4.5 ps
IR drop, VSS              0.89 %              0.89 %
Mutants caught (all)      not run (error)     29 of 30
Coverage, lines/branches  failed with bench   passed
Gate-level simulation     assertion stop      22 of 22
========================  ==================  ==================

The mutant check notes that the pending row for the buffer's misread
part-select covers no failure. The row stays, because it records why no
mutant is drawn inside that module. The drc check ran the deck on 59 of the
die's 294 windows, as the command does by default.
