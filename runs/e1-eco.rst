==================================================
E1 to E9: range invalidation as an ECO of C5
==================================================

The ECO takes the frozen design's routed database of run C5 (the layout
signed off by its whole sign-off) and brings the range invalidation change
into it (``make eco``, 4 threads on cores 8 to 11). E1 was built from commit
31065b7 (and again, identically, by the release run V1), E2 from 814fda8
E3 from 3c3a9e4, E4 from 7498adb, E5 to E8 from the stage as it was
developed towards eea8216 (Section E5 to E9 below), and E9 from c693525. The RTL
and bench changes are the patches ``eco/rtl.patch`` and ``eco/tb.patch``,
applied to copies under ``build/peach_xip_eco``. The stage:

1. synthesises the patched RTL with the frozen design's synthesis script;
2. compares the fan-in cones of every register, macro input and output port
   of the two netlists by function (``scripts/eco_cones.py``), and writes the
   cones that changed, reusing every frozen gate that it proves equal to a
   new net in the routed database's own netlist;
3. removes the old cones' gates and buffers from a copy of the database,
   builds the new cones by register name, places the new cells by their
   connections with every frozen cell locked, puts the new flops into the
   scan chains beside a flop of their leaf clock net, repairs timing on the
   new logic, and routes incrementally (``flow/eco.tcl``);
4. fills, and writes the GDS with the frozen flow's merge.

The figures below are from the stage's log and reports
(``build/peach_xip_eco/6_final.log``). Slack is in ps, on the stage's own
extraction.

============================== ============ ============ ============
Figure                         Before (C5)  E1           E3
============================== ============ ============ ============
setup, func SS                 +75.4        +17.7        +35.7
setup, shift SS                +465.6       +455.8       +459.8
hold, func FF                  +6.0         +6.1         +3.4
router markers                 0            0            0
cells added                    n/a          5,884        5,704
cells, without taps, fillers   51,535       54,240       54,060
hold cells                     2,862        3,382        3,182
scan chains                    1,566-1,567  8 x 1,595    8 x 1,595
============================== ============ ============ ============

The cone comparison found 1,247 changed endpoints, among them 813 changed
registers and 228 new ones (227 flops and one clock gate), with 4,116 cells
in their new cones. In E3 the stage removed 3,179 cells of the old cones,
added 5,704 cells (new cones, boundary buffers, 38 clock buffers, repair
and hold cells) and rerouted 9,149 nets by its own count. The sign-off counts rerouted nets by
comparing the wiring of the two DEFs, which also takes in the neighbours
that the router ripped up: 13,003 on the first ECO of C5. Its goals for the
ECO's size are at most 6,400 cells added and 13,300 nets rerouted, derived
in ``signoff/peach_xip_eco.toml``. The 80 core flops that the ring-domain
flops pushed out of the last chain moved to the other chains, so the eight
chains stay equal and the ring-domain flops stay last behind the lockup
latch. The scan shift simulation passes on the ECO's netlist.

In E1 the worst path through the new logic at SS ran from the invalidation
pass's set counter to the range compare's clear mask in bank 0
(``u_bank0.sweep_index[2]`` to ``u_bank0.g_range_compare.clear_mask[2]``,
+17.7 ps, 13 levels of OA332 cells for the 21-bit bound compares). In E3
the worst setup path of the new cones is a host port path,
``u_port0.slot_count[3]`` to ``u_port2.burst_address[10]`` (+35.7 ps), and
the worst hold path at FF ends at a new register,
``u_bank0.install_data[110]`` to ``u_config_sync.cfg_range_end[26]``
(+3.4 ps).

Four faults of the stage were found on this database and fixed, each named
by what showed it:

- The trace of the existing chains stopped at an inverter of a clock-cell
  type (CKINVDCx20) that repair had put on a chain of C5 (the stage's own
  error before E1).
- The first complete ECO hung 64 new flops, the range compare's among them,
  on the input net of the clock gate ``u_bank0.u_write_gate``, which arrives
  120 ps ahead of the register leaves, so those flops were clocked 120 ps
  early (capture at 202.8 ps against a launch at 322.7 ps). New flops now
  take only a register's leaf net (E1).
- The ECO sign-off of the release run V1 found 76 pins over the slew limit
  (worst ``u_offset_cache.pass_word[23]/CLK``, 0.594 ns at SS), a minimum
  pulse width miss there, and 44 host port inputs that met new logic with
  no buffer between. New flops past six on one leaf now get leaf buffers of
  their own, and the port boundaries reach the new logic through the hold
  cells on port inputs as well as buffers (E2).
- The sign-off of E2 still found the same slew: the flops were behind the
  ECO's new clock gate ``u_offset_cache.u_pass_gate``, whose output drove
  them all (46.2 fF at FF against 46.08). Flops behind a new clock gate now
  get buffers of the tree's smallest cell from the gate's output, at most
  six each (E3).

- The whole sign-off of E3 passed 29 checks and failed electrical alone:
  47 scan-enable pins of new flops over the slew limit (worst
  ``u_config_sync.cfg_range_start[19]/SE``, 0.374 ns at SS). The new flops
  had joined the scan-enable nets of their neighbours, which case analysis
  holds constant, so no repair saw the added load. The ECO stage now
  repairs those nets with the case analysis lifted, as the frozen flow
  does (E4).

The sign-off of E3 gave setup +52.4 ps at SS and hold +2.8 ps at FF, IR
drop 1.81% on VDD and 1.32% on VSS, 93.4 mW, and its goals passed: 5,704
cells added (at most 6,400) and 12,957 nets rerouted (at most 13,300). E4
added 5,691 cells and gave setup +62.0 ps and hold +0.1 ps through the new
cells on the stage's extraction. A sign-off of E4 on the checks that the change can move
(electrical, slack, clocks, frozen, equivalence, placement, routing) left 43
scan-enable pins at 0.363 ns and failed hold at FF by 0.3 fs on a scan hop
into a new flop (``u_bank0.install_data[110]`` to
``u_config_sync.cfg_range_end[26]/SI``); its rebuilt check also failed, only
because the generated list names its build folder in its first line. The E4
change was taken back, so the committed flow builds E3, and the slew miss
stood in the pending list. The fix that it needed, buffers of their own
for the new flops' scan enable, built like their clock buffers, came in E5.

The ECO's own checks passed on E3: the floorplan check, the cells and SLVT
share check (3.0%), the four-state reset check on the patched RTL and the
scan shift simulation. The project's clock check was not run on E1 to E4,
whose stage wrote no clock arrival report.

E5 to E9: scan enable, late clocks and routed hold
==================================================

The runs E5 to E9 were built by ``make eco`` on the same frozen database (4
threads, cores 8 to 11) and judged by whole ECO sign-offs (E5, E8) or by the
ECO's own clock check on the stage's arrivals (E5 to E8). E9 is the build of
the final stage. Each change below names the report lines that called for it.

- Scan enable (E5). The new flops on one frozen scan-enable net now get
  buffers of their own (``BUFx4_ASAP7_75t_L``, at most 12 flops each), fed
  from the input of that net's buffer so that they stay at its depth: 42
  buffers on 35 nets. E5's whole sign-off passed electrical, where E3 had
  47 enable pins over the slew limit.
- Hold on the routed wires (E5). Routing took 8 ps of hold at FF from scan
  hops into new flops (+7.4 ps on placement estimates, -0.9 ps routed on
  ``u_bank0.install_data[110]`` to ``u_config_sync.cfg_range_end[26]/SI``).
  A ``repair_timing -hold`` round on the extracted wires took 338 buffers for
  three endpoints under 3 ps, so each such endpoint gets one delay cell
  (``HB1xp67``) ahead of its pin instead, and only those nets are routed
  again. E5 took 3 cells and read +3.9 ps at FF on the stage's extraction.
- The new clock gate (E6, E7). The stage now writes the ECO's clock arrivals
  (``flow/eco_arrivals.tcl``), and the project's clock check on E5 read
  443.4 ps of insertion and 177.6 ps of skew at SS, against 311.7 ps and
  46.6 ps on the frozen design. The 32 flops behind the new gate
  ``u_offset_cache.u_pass_gate`` were clocked 160 ps late: the gate hung on a
  register leaf (313 ps) and drove its six buffers through a repeater at a
  slew of 137 ps. In E6 the gate is fed two tree levels above the leaf, as an
  ``ICGx4``; its flops came to 367 ps, because the gate stood 176 um from
  them (31 fF on its output). In E7 the gate is placed among its flops and
  takes the nearest net two levels up; its flops came to 283 to 286 ps,
  against a register mean of 283 ps.
- Crowded tree nets (E8). In E7 the latest flops were the range registers in
  ``u_config_sync`` (344 ps): eleven of the ECO's leaf buffers hung on one
  frozen net, ``clkbuf_4_3__f_core_clk`` (18 loads, 47 fF, a slew of 75 ps at
  SS), which also slowed its own leaves. Where more than two leaf buffers
  join one net, they now hang on a branch buffer of their own
  (``BUFx12f``), fed one level higher: 3 branch buffers.
- The gate's test enable (E9). E8's whole sign-off failed electrical on one
  pin alone, the new gate's SE at 0.328 ns at SS, because the gate now stands
  away from the enable net that the cones gave it. Its SE takes an enable
  buffer like the new flops' (43 buffers on 36 nets).

The following table gives the figures of the runs. Slack is on the stage's
extraction unless the row says sign-off, in ps.

============================== ========= ========= ========= =========
Figure                         E5        E7        E8        E9
============================== ========= ========= ========= =========
setup, func SS                 +57.8     +15.5     +50.0     +57.4
hold, func FF                  +3.9      +3.2      +3.2      +3.5
sign-off setup, SS             +73.9     n/a       +67.5     +80.4
sign-off hold, FF              +2.3      n/a       +1.9      +2.0
cells added                    5,746     5,592     5,553     5,556
ECO clock insertion, SS        443.4     326.2     316.6     318.0
ECO clock skew, SS             177.6     60.7      51.8      52.5
sign-off                       FAIL (1)  n/a       FAIL (2)  PASS (3)
============================== ========= ========= ========= =========

(1) E5 failed only the pending rows of the slew miss, which nothing failed
under any longer, and its recorded setup figure. (2) E8 failed electrical on
the gate's SE pin alone, with 30 checks passed, nets rerouted 12,756 (at most
13,300) and cells added 5,553 (at most 6,400). E7's setup (+15.5 ps) was a
reset path with a 1 ns max delay through two weak inverters of repair, which
E8 no longer had. E7 had no sign-off. (3) E9's partial sign-off (electrical,
slack, frozen) passed, and the release run V2 built E9 again bit for bit and
gave SIGNOFF PASS with 30 checks passed (``v2-release.rst``); its sign-off
figures are those of the row.

The ECO's clock check still fails the clock plan, by about what the frozen
tree misses it by: the ECO keeps that tree and adds leaf and branch
buffers only.
