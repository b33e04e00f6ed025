Run r1: release 1.0
===================

r1 is ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` on a
clean checkout of commit aeeab3e, with the locked limits beside it. The commits
since run f4 changed only documents and run records, so every stage, from
synthesis to the views, is f4's build, which the stages found up to date by
the content of their inputs. The release bars leave nothing open, and
``record`` compared the run's figures with runs/signoff.csv of run f4.

::

  PASS  lock         2 of 2 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        7 of 7 items passed
  PASS  faults       6 of 6 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS fsr: 31 passed; not applicable: antenna, rebuilt, levels

The project's scripts passed in the same ``make signoff``: CLOCK REPORT PASS at
SS and FF, SCAN PASS over all 8 chains, FOUR STATE PASS with 0 unknown
samples, the floorplan and scan check, and the SLVT share at 2.3% of 60,785
cells. ``make handoff`` built every view into build/handoff and read both
tool-written SDCs back against the hand-off netlist::

  fsr_func.sdc: every object found in fsr.v
  fsr_shift.sdc: every object found in fsr.v

The figures are f4's (runs/f4_closure.rst, doc/integration.rst).
