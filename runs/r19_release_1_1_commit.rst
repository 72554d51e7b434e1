Release 1.1 run at its release commit
=====================================

``make signoff``, ``make handoff``, ``make check-views`` and ``make pictures`` in a fresh clone of
commit 0b6c36b with an empty build folder (8 threads, 58 min to the end of ``make signoff``). Since
run r18 the bench has two more directed cases in ``core_reset`` and the interface document three
more sentences; nothing that the layout reads changed. Every step exited 0.

.. code-block:: text

   SIGNOFF PASS vce_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS housefly_vce: 30 passed; not applicable: frozen, rebuilt, faults, record
   SDC readback: 162 passed, 0 failed
   handed files: 43 passed, 0 failed
   views: 30 passed, 0 failed

The figures that ``--record`` wrote equal those of run r18 digit for digit, and so do the verdict
lines of the flat timing, clock and area reports and the layout pictures, so every figure quoted from
r18 holds for this commit. The bench's nine runs pass, with a tone interval of 8 cycles and a
latency of 20 cycles in each.

The top's mutant 2 (``u_update.coef_wr_valid`` without reset) still survives sign-off's runs, as
expected: with the mutant, a partition still running in the edge after the top enters reset takes
a word of zeros, but its own reset clears the word in the next cycle, before the earliest cycle in
which a taken word is written. No stimulus at the top's ports can show it. The bench's own build
(``make bench``) kills it with a rule on the partition pins, which sign-off's build of the bench
cannot include, since it may not look inside the design.
