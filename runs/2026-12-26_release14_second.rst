Release 1.4: second sign-off from a clean checkout
==================================================

Release 1.4 is commit ``5bf5105``. It holds the four layouts of the first sign-off of release 1.4
at commit ``c42cf52`` (``runs/2026-12-26_release14.rst``): layout 10 (the 1.0 function), ECO 1
made on it (the 1.1 function), the 1.2 GHz bin and the base for metal-only changes. The RTL,
constraints and flow are those of ``c42cf52``; the base's clock script differs only in its opening
comment. The first sign-off was open on every layout only on the backpressure run of the locked
testbench, which followed nine completion entries. This run replaces it.

The locked testbench
--------------------

The lock now follows the ten-entry completion queue (interface specification, section
Backpressure):

- The backpressure run allows at most 14 held completions in every stall, and with ``cpl_ready``
  low expects at least 10. Its send bounds, 9 to 13, are unchanged.
- The gate probe expects 65 root clock gates (interface specification, section Idle states).

With these files the four rows of ``signoff/pending`` that the backpressure run had caused (bench,
gatesim, coverage and mutants) were removed. The depth stand-in (``make depth-bench``,
``eco-depth-bench``, ``bin-depth-bench`` and ``signoff/coe_depth.toml``) and the idle-gate check's
build copy of the bench were removed with them, since the locked files now hold what they changed.
Before the release run, ``signoff run signoff/coe.toml -j 4 --only lock,design,bench`` in the
working tree passed lock (3 of 3), design (14 of 14) and bench (15 of 15), and ``make idle-gates``
passed on the locked bench.

Release 1.4 second sign-off
---------------------------

The run used a clean clone of commit ``5bf5105``, with HOME an empty folder and ``build/`` a new
empty folder. ``make signoff SIGNOFF_FLAGS=--record`` built the four layouts from the sources and
judged each with the sign-off command, recording its figures, and with the own checks. It ended
with exit 0 after 11,125 s (185 min), on eight threads for the flows::

  SIGNOFF PASS coe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS coe_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS coe_1200: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS coe_spare: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  make signoff: release 1.0 layout exit 0, ECO 1 layout exit 0, 1.2 GHz bin exit 0, base exit 0

- Lock is not applicable in a clone, which has no lock to compare. It passes in the working tree.
- Record is not applicable with ``--record``, which writes the figures in place of comparing them.
  Every recorded figure equals that of the first sign-off in ``runs/signoff.csv`` to its rounding,
  so the file is unchanged.
- Frozen passed on ECO 1 against layout 10 (6 of 6) and on the bin and the base against ECO 1
  (5 of 5), and goals passed on each (die area, reduce rate, latency, and on ECO 1 its four size
  goals).
- Every own check passed: 14 steps on layout 10, 16 on ECO 1, 19 on the bin and 21 on the base.

The backpressure run held 13 sends with ``wr_ready`` low and 14 completions with ``cpl_ready``
low, in bench on every layout's RTL and in gatesim on its synthesized and routed netlists, for
example on layout 10's RTL::

  [8865.932 ns] cpl_ready low: 2 sends and 14 completions held

Coverage and mutants, measured by the sign-off command over every bench run:

====================  =====================  =====================  =========================
Check                 1.0 RTL                ECO 1's RTL            the bin's RTL (bin, base)
====================  =====================  =====================  =========================
line coverage         98.92% (643 of 650)    98.93% (647 of 654)    98.94% (653 of 660)
branch coverage       98.09% (308 of 314)    98.10% (310 of 316)    98.26% (338 of 344)
mutants, all          28 of 30 (93.3%)       28 of 30 (93.3%)       28 of 30 (93.3%)
mutants, control      18 of 20 (90.0%)       18 of 20 (90.0%)       18 of 20 (90.0%)
====================  =====================  =====================  =========================

The lines and branches not covered are the seven lines and six branches of the step tracker that
no input reaches, as in every release.

The routed DEFs are sha256 ``3f752bbf...`` (layout 10), ``8442ccc8...`` (ECO 1), ``946acf19...``
(the bin) and ``baa4b033...`` (the base), equal to those of the first sign-off and of the working
tree, so every layout figure of that run holds for this one: setup +26.8 / +27.3 / +22.9 /
+37.0 ps at SS and hold +3.6 / +3.2 / +0.4 / +4.7 ps at FF (layout 10 / ECO 1 / bin / base),
power 196.2 / 196.2 / 204.8 / 205.5 mW, static drop 1.29% / 1.29% / 1.33% / 1.33% on VDD, idle
ratio 2.43 / 2.43 / 2.91 / 2.92%.

Not run in this run: the views, the clock reports and ``make hold-on-setup``. They were run on the
same DEFs for the first sign-off (``runs/2026-12-26_release14.rst``).

CI
--

``.ci/run`` in a clean clone of ``5bf5105`` with an empty HOME, beside the release run, gave
``ci: 42 passed, 0 failed`` in 1,265 s. The depth stand-in's step is gone from the 43 of release
1.4's first sign-off.
