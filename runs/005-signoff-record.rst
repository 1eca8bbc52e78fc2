=======================================
005 Sign-off with record, clean rebuild
=======================================

The frozen design was signed off twice more.

* In the working build, ``signoff run signoff/txdfe.toml -j 8 --record``
  gave SIGNOFF PASS (29 checks passed) and wrote ``runs/signoff.csv``.
* From a clean checkout of commit 9c01c08 in an empty build folder,
  ``make signoff`` rebuilt the block from the RTL to GDS and views in about
  six minutes, ran the project's own checks and the whole sign-off in 42
  minutes, and gave SIGNOFF PASS with ``record`` 16 of 16, so the committed
  files rebuild the same layout. (``lock`` printed N/A there, since that
  folder had no locked limits beside it. It passed in the working build.)

::

   PASS  slack        63 of 63 items passed, 266 s
   PASS  gatesim      22 of 22 items passed, 817 s
   PASS  ir           2 of 2 items passed, 947 s
   PASS  lvs          10 of 10 items passed, 1062 s
   PASS  drc          3 of 3 items passed, 2391 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS txdfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The own checks in the same run:

::

   SCAN SHIFT PASS: 8 chains, 5005 flops, build/flow/6_final.v
   FOUR STATE PASS
   clock skew: port registers within the limits at slow
   clock skew: port registers within the limits at fast

A twelfth bench run (``underruns``) was added after that commit. The
function checks on it (``--only lock,design,bench,gatesim,coverage,mutants``)
passed again: bench 16 of 16, gatesim 24 of 24, coverage and mutants
unchanged (27 of 30, 19 of 20). The layout and its figures are unchanged by
a bench change.
