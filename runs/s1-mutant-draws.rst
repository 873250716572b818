=================================================================
S1 to S6: a second mutant draw, the fill path bench, metal mutant
=================================================================

The sign-off's mutant check draws 30 mutants over all modules and 20 in
control logic from the RTL text. The default draw of release 1.5 was
caught in full on the frozen design and the ECO (run V9). A second draw,
``--seed 2``, is not part of any release's sign-off, and was run on the
frozen design's RTL of commit ef0d7fa (run S1) to look for gaps in the
benches. Eight mutants survived it, all benches included.

.. code-block:: text

   survivor 5 (all): rtl/flash_interface.sv:241: 'receive_slot == 1'(s)' stuck at 1 ... g_stage[0].g_word[7].word_enable
   survivor 12 (all): rtl/bit_sync.sv:17: u_config_sync.u_acknowledge_sync.rst_n stuck at 1 ... u_reload_request_sync.stage2
   survivor 14 (all): rtl/fill_engine.sv:326: 'miss_busy | offset_busy | flash_busy | parser_busy | table_busy' stuck at 0
   survivor 18 (all): rtl/sram_256x64.sv:15: u_bank0.u_tag_ram.write_data[60] stuck at 0
   survivor 91 (control): rtl/config_sync.sv:294: 'capture_index >= 8'd2' stuck at 1 ... cfg_counts_load
   survivor 98 (control): rtl/cache_bank.sv:77: u_fill_engine.g_lane[0].u_decode_lane.rst_n stuck at 1 ... u_bank0.install_write
   survivor 99 (control): rtl/code_table.sv:110: u_config_sync.sym_wr_valid inverted ... table_symbol
   survivor 101 (control): rtl/miss_unit.sv:582: 'entry_buffer[e] == 3'(b)' stuck at 1 ... referenced

1 The fill path bench
=====================

Three of the eight change what the block returns, and no bench case
reached the conditions. A new bench run, ``test=corners`` (commits bd5e778
and b2e2c84), covers them in three parts, each of which fails with "the
case was not set up" when its conditions are not met.

================================ ============================================ ========
Part                             Drives and checks                            Catches
================================ ============================================ ========
Write during a fill's tail       Port 0's first beat held in R while a        14
                                 symbol write is captured, the flash at one
                                 word in 30 cycles. The line's other half
                                 must hit with the old symbol's data, a new
                                 line must decode with the new symbol
                                 (Interface 8, specification 6.2).
Tag bit 12                       Four lines of one set with tags 0, 1,        18
                                 0x1000 and 0x1001, TABLE_BASE moved down by
                                 2 MB so that the upper lines reuse real
                                 offset entries. All eight halves must hit
                                 with no flash request (Interface 4.1).
Failing line read again          24 rounds, the failing line in each fill     101
                                 buffer 0 to 5 while eight beats of another
                                 line wait in every slot of each port. The
                                 second read must fetch the record again
                                 (specification 7.5 and 7.6).
================================ ============================================ ========

Under the three mutants the run ends in BENCH FAIL with these lines.

.. code-block:: text

   mutant 14:  port0 data or response ... got ... ff26ff24..., expected ... 00260024...
   mutant 18:  line 00100100 half 0 took 38 cycles, a hit was expected
   mutant 101: buffer 3, port3: failing line 22 record fetched 1 times over two reads, 2 expected

The run simulates 50,525 core cycles, 0.6 to 1.7 s in the sign-off's runs.
It stands in the extra bench of all three designs, because design.json's
bench holds twelve runs already. The extra bench does not count at a
release, so the release figure of the seed-2 draw stays that of the
design's own bench, 26 of 30 and 16 of 20. The bench patches of the ECO
and the metal change were rebased onto the new bench (commit f07e378),
with every added and removed line as before.

2 Survivors left
================

Five survivors of the second draw remain. No bench case was found that
catches them, and for each the evidence is that it changes no output. Only
one of them has a proof, and that at module level. The probes, traces and
formal models are not kept in the repository.

========= ==================================================================
Survivor  Evidence
========= ==================================================================
5         The slot-1 word of stage 0 lands about 4 cycles after stage 0 last
          needs it. A probe over the fill, workload, review, protocol,
          corrupt and bursts runs and a random miss stress at flash latency
          0 to 2 found the margin never below 4 cycles. No proof.
12        Differs only in the ring cycle after a ring reset's first edge,
          while the reset synchroniser still holds the ring in reset. Traces
          of 41 ring resets with the reload request high were equal with
          and without the mutant. A formal equivalence run stopped
          undecided after 25 minutes.
91        Rebuilds the same code table after a CONTROL or TABLE_BASE apply,
          done 14 cycles after the apply, where the earliest dispatch seen
          after such a write was at 19 cycles. Traces of 60 such writes
          were equal. No proof.
98        Finishes during a core reset an install that the reset cut, whose
          tags the 256-cycle sweep after the reset clears before any lookup.
          Of 120 core resets, one landed in the install's write cycle, and
          the traces were equal. No proof.
99        A module-level proof of config_sync driving the original and the
          mutated code_table passed in 63 s: write and read enables,
          address and write data of the symbol memory agree whenever it is
          enabled. The same proof without the enable condition fails at
          step 9. That the lanes then return equal data rests on reading
          decode_lane.
========= ==================================================================

3 Runs
======

The following table gives the mutant runs. S1 to S3 ran on the frozen
design's configuration and S4 and S5 on the ECO's and the metal change's,
all with ``--only lock,design,bench,coverage,mutants`` (S1 without bench
and coverage).

==== ======== ======= =========================== ================ ==================
Run  Commit   Draw    Mutants caught, all bench   Control          Coverage (lines,
                      runs                                         branches)
==== ======== ======= =========================== ================ ==================
S1   ef0d7fa  seed 2  26 of 30                    16 of 20         not run
S2   b2e2c84  seed 2  28 of 30                    17 of 20         98.7%, 97.7%
S3   b2e2c84  default 30 of 30                    20 of 20         98.7%, 97.7%
S4   f07e378  default 30 of 30 (ECO)              20 of 20         98.6%, 97.6%
S5   f07e378  default 29 of 30 (metal)            20 of 20         98.6%, 97.7%
==== ======== ======= =========================== ================ ==================

Every bench run of the designs' own benches and extra benches passed in
each. The default draw of the metal change design leaves mutant 21
(``display_priority_n`` stuck at 1 in ``display_yield_n``, in
bank_crossbar.sv), which also survived in release 1.5's run V9, where it
was not listed (Section 4).

4 Display priority at bank 1
============================

The sign-off unrolls the loop over the banks in ``display_terms`` and
mutant 21 sits in bank 1's term alone. That term acts only when port 3
comes back to the bank of its own last grant while another port waits
there. Among the display priority cases only the FIXED streams do that,
and they all went to bank 0, where port 3 read INCR bursts that alternate
banks. A probe on a copy of the bench (not committed) counted the cycles in
which the yield term acts: 4,270 at bank 0 and none at bank 1 on the old
cases, 4,271 and 703 with the new one.

The new case, "bit 1, four ports at bank 1" in ``test=review +priority``
(commit 3464319, metal bench patch), streams all four ports to bank 1 and
applies the grant model, the wait bounds and the shares of Interface 10.2,
as the bank 0 case does. Without the mutant bank 1 gives the figures of
bank 0: worst waits of 5, 5, 5 and 1 grants, and shares of 451, 150, 150
and 150 of 901 grants. Under mutant 21 port 2 takes all 901 of bank 1's
grants, the other ports' beats wait 1,296 to 1,409 cycles, and the run
ends in BENCH FAIL with 9 errors. The run grew from 130,074 to 131,744
core cycles.

The following table gives the metal change design's runs before and after,
both on its own configuration with ``--only
lock,design,bench,coverage,mutants``.

==== ======== ============================ ============ ==================
Run  Commit   Mutants caught, all          Control      Coverage (lines,
                                                        branches)
==== ======== ============================ ============ ==================
S5   f07e378  29 of 30 (21 survives)       20 of 20     98.6%, 97.7%
S6   3464319  30 of 30                     20 of 20     98.6%, 97.7%
==== ======== ============================ ============ ==================

Two weaknesses of the metal bench were seen and are left as they are. The
grant model in ``check_grants`` does not see a beat that waited 64 cycles
or more, because the wait check fails it before it is logged. Under mutant
21 the model's 1,628 comparisons found no mismatch, and the wait and share
checks caught it. Bank 1 under the priority rule is exercised by steady
streams alone; installs, writes of the bit in flight, passes, the sweep and
both resets under the rule run at bank 0 only. Gate-level runs of the new
cases come with the release run.
