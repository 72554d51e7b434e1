First synthesis of both levels
==============================

The first full-size synthesis of each level, at the slow corner (1.08 V,
125 C) with the kit's LEFs for the wire estimate, decided the number of
multiply-accumulate lanes. The specification plans about 17,000 cells for the
partition and asks for ``LANES`` to be set to the value that comes nearest.

The counts come from ``make part-synth``, ``make part-synth-lanes1`` and
``make top-synth`` on commit 603ba54 (the first complete RTL), read from
``build/*/synth/cells.txt``.

==================  ======  ================================  =========  =========
Level               LANES   Cells (without buffers and ties)  Registers  Planned
==================  ======  ================================  =========  =========
``vce_partition``   2       12,136 (11,508)                   2,631      17,000
``vce_partition``   1       8,370 (7,824)                     2,144      17,000
``housefly_vce``    2       2,233 (2,182), partitions apart   1,072      11,000
==================  ======  ================================  =========  =========

Two lanes come nearest the planned size, so ``LANES`` stays at its default of
2 and the engine keeps its 8-cycle tone interval.

Both levels come out below the plan's estimates: the partition at 71% of its
estimate, and the top's own logic at about a fifth of it. Every unit of the
plan is in the RTL, and most of the top's registers are its input, output and
queue registers, which are as wide as the specification makes them. The
estimates were written before any RTL, so we record the difference here
instead of adding logic to reach them. The placed counts, with scan, the
clock tree and repair buffers, are in the run table.

Not checked in this run: hold timing.
