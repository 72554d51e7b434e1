r23: release 1.2 run at its release commit
==========================================

``make signoff``, ``make handoff`` and ``make check-views`` in a fresh clone of commit dcbab43 with
an empty build folder (8 threads, 54 min to the end of ``make signoff``). Since run r22 (commit
29b2e8a) only documents, run records, pictures and a comment in the Makefile changed; nothing that
the flows or the checks read. Every step exited 0.

.. code-block:: text

   SIGNOFF PASS vce_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS housefly_vce: 30 passed; not applicable: frozen, rebuilt, faults, record
   whole design: power check 61.76 mW, with the SRAMs counted 69.88 mW, goal 74.0 mW
   port traces: 9 of 9 runs identical
   SDC readback: 162 passed, 0 failed; handed files: 43 passed, 0 failed
   views: 30 passed, 0 failed

The figures that ``--record`` wrote equal those of run r22 digit for digit, and so do the verdict
lines of the flat timing, clock and area reports, so every figure quoted from r22 holds for this
commit. The three mutant survivors are those of r22. The pictures were not drawn again.

The fixes that followed run r21's per-change runs (the BIST gates open in reset, the ``A_BIST_EN``
interlock, the collar's agreement check and the top's capacitance ECO) were not measured one by
one. Together with the thread count (4 in r21, 8 here) they take the whole design from 60.62 mW
(r21 pv) to 61.76 mW, and the partition from 13.154 to 13.442 mW.
