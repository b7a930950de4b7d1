Partition sign-off
==================

The first whole sign-off run of ``keymatch_way`` on its routed layout (after the grid change in
``flow/way/2_pdn.tcl``) failed only two checks:

::

    FAIL  gatesim      22 of 24 items passed
          fail synth/test=bist_fault,seed=12,...: faulty macro 0 in way 1, every row,
          fail bits 000000000000000200 ... bist_fail is 0, expected 1
    ERROR record       runs/signoff.csv has no row for keymatch_way

Diagnosis: the ``bist_fault`` run names its faulty macro by a part of the instance path. The
gate-level runs flatten the partition, so the fingerprint bank's path there reads
``way[1].u_part.u_u_fingerprint.u_bank.u_macro`` with escapes, and the text
``way[1].u_part.u_fingerprint`` matched nothing. No fault was injected, so the bench rightly
failed. The segment-bank case matched, because its text started inside the prefixed name.

Fix: the macro models drop escape characters from the path and take several comma-separated
parts that must all appear, and the run names ``way[1].u_part,u_fingerprint``. The second run
was made with ``--record``.

::

    PASS  gatesim      24 of 24 items passed
    SIGNOFF PASS keymatch_way: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
    goals, faults, record

==========================  ===========  ===========
Figure                      First run    Second run
==========================  ===========  ===========
gatesim                     22 of 24     24 of 24
setup slack (ns, SS)        0.024        0.024
hold slack (ns, FF)         0.008        0.008
port skew (ps)              13.0         13.0
clock slew (ps, TT)         31.3         31.3
IR drop                     0.29%        0.29%
utilization                 63.1%        63.1%
mutants / control           90% / 90%    90% / 90%
==========================  ===========  ===========

Not judged by this run: flat timing with the top (the project's own script), the SRAM path
slack target, SLVT share and idle power (the project's own scripts, run separately).
