Release 1.0
===========

We ran the sign-off command with ``--release`` at both levels on the
databases of the closure run, without building anything again. The
layouts were built at 94f8a0d. The tile's release run was made at d42823d
and the top's at d71207f, which differ from 94f8a0d only in documents,
the tools notes and the recorded figures. A release run judges every check
and compares the figures with ``runs/signoff.csv``, and nothing may stand
on the pending list::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS det_node: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's run took 10 minutes and the top's 32, the top's beside a
CI trial in a fresh clone. The figures equal
those of the closure run (runs/2026-12-25-closure.rst), which the record
check confirms within its 2% band.

=======================  ===========  ===========
figure                   det_tile     det_node
=======================  ===========  ===========
setup WNS at SS          +38.7 ps     +34.0 ps
hold WNS at FF           +9.8 ps      +9.2 ps
placed cells             10,168       33,233
utilization              68.7%        66.9%
static drop, worst rail  0.335%       2.313%
power at TT              4.21 mW      117.2 mW
control mutants caught   17 of 20     19 of 20
=======================  ===========  ===========

``make handoff`` then wrote the views from these databases, with its
manifest at ``build/handoff/manifest.json`` (26 files at commit 1b84ea7, from a clean tree).

Not part of the release runs: the project's own checks, which ran in the
closure run. Of them, the Liberty check fails at SS on two tile scan
outputs by 1.6 ps over its bound, and stays a listed miss.
