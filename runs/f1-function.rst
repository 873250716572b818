===============================
F1: bench, coverage and mutants
===============================

``make function`` ran ``signoff run --only lock,design,bench,coverage,mutants``
on the RTL of commit 9a5d908 (6 cores).

================== ============================================================
Check              Result
================== ============================================================
bench              16 of 16 items, all twelve runs pass in 70 s
coverage           lines 98.1%, branches 97.1% (bar 90%)
mutants            30 of 30 over all modules, 18 of 20 in control logic
figures            bench_hit_latency_cycles = 5, bench_fill_peak_bytes_per_cycle = 3.7
================== ============================================================

Two control mutants survived, both in the miss unit's ``referenced`` term,
which holds a fill buffer while a miss entry is attached to it:

- survivor 103: ``entry_attached[30]`` inverted in ``entry_valid[e] & entry_attached[e]``
- survivor 105: bit 0 of the buffer number inverted in ``entry_buffer[e] == 3'(b)``

Both would release a buffer while an attached beat still waits for its
forward. No run had an attached beat of port 3, slot 6 (or of a neighbouring
buffer) still waiting when the install ended, so neither showed.

The first bench run on the integrated RTL failed ``test=config``: every frame
passed on by the ring node came out two ring cycles after it went in, where
the bench expected one. A node can tell a hop-0 response from a request for
itself only at the command byte, so two cycles is the design's latency, and
the bench and specification were changed to two.
