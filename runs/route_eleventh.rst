Sign-off of commit c04becf from a clean clone
=============================================

Run "route 11" is ``make signoff`` from a clean clone of commit c04becf, whose flow is that of run route 10
(commit 397fbc2) and whose runs/signoff.csv holds the figures that a record run wrote on route 10's layout. Its
pending list is empty. It took 10,711 s and ended with status 0.

Build
-----

All 14 stage databases of route 11, from floorplan.odb to final.odb, equal route 10's (MD5 sums), so the build
repeats from a clean clone once more. The GDS differs from route 10's in
2,688 bytes, the creation dates in its library and cell headers, and is otherwise the same.

.. code-block:: text

    clock: ring_clk root 12 um from its pin
    clock: 385 leaf drivers split for nets over 200.0 um, 9 read delay cells fed apart
    clock: ring_clk registers at ss: 7870, arrival 4.613 to 4.936, mean 4.753 ns
    route: global overflow 0
    route: worst read latch margin 0.167 ns
    route: 0 detailed routing violations, 0 antenna nets after 3 repair rounds
    eco: routed layout: setup 0.000 ns (0 endpoints), hold 0.144 ns (0 endpoints), 240 slew, 33 capacitance, 0 antenna nets
    eco: 0 tie nets split, 0 left
    eco: 0 clock leaf buffers given a twin
    eco: 0 detailed routing violations after 2 antenna rounds, 0 antenna buffers, 1 slew buffers
    eco: after: setup 0.000 ns (0 endpoints), hold 0.144 ns (0 endpoints), 0 slew, 0 capacitance, 0 antenna nets
    views: 12 read-back checks passed in build/txp/views_check

Sign-off
--------

.. code-block:: text

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS txp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The two txp_ihp runs gave SIGNOFF PARTIAL with every check that they run passing (lock, design, bench and size on
the netlist; lock, constrained, sdc and exceptions in the early run). Every own check passed:

.. code-block:: text

    traces: 9611 cycles compared, 8886 ring-out words, 499 drop words, 0 cycles differ
    sram_latch: slow: PASS, worst margin 0.440 ns
    sram_latch: typical: PASS, worst margin 0.255 ns
    sram_latch: fast: PASS, worst margin 0.164 ns
    SCAN PASS 8 chains, 1251 shift cycles
    PASS utilization                  46.9% (target 46% +- 2), 104206 cells and taps, 9 macros, 400047 fill left out
    PASS outline_ratio                die 3159.74 x 1974.72 um, 1.60010:1
    PASS keepout_shape                495.04 um square at (2664.70, 1479.68), 0.2507 of the die height
    views_ihp: worst setup slack 4.873 ns under constraints/ihp/txp_ihp.sdc
    xprop: PASS rtl
    xprop: PASS txp

``make clock-latency``, inside the same run, on the final layout with each corner's parasitics (ns):

.. code-block:: text

    clock     pins        count    ss min   mean    max   skew    tt min   mean    max   skew    ff min   mean    max   skew
    ring_clk  registers    8138     4.303  4.573  4.791  0.489     2.401  2.555  2.719  0.318     1.569  1.674  1.799  0.230
    ring_clk  sram clk0       9     4.336  4.513  4.624  0.288     2.478  2.553  2.618  0.140     1.637  1.679  1.721  0.085
    ring_clk  sram clk1       9     5.022  5.141  5.340  0.318     2.862  2.938  3.066  0.204     1.920  1.967  2.047  0.127
    apb_clk   registers      89     1.506  1.629  1.741  0.235     0.840  0.898  0.939  0.098     0.562  0.597  0.619  0.057

Sign-off's own figures on this layout: setup slack 0.000 ns at ss in func and shift, hold +0.144 ns at ff,
clock-pin slew 113.455 ps at tt, port registers within 0.197 ns of the mean ring_clk arrival at ss, IR drop 0.80%
(14.3 mV), power 156.3 mW (SRAM 106.5, clock tree 20.5, leakage 0.13), cell area 518,527 um2, wirelength
4,084,196 um, 41,931 timed endpoints of which 6,912 are excepted.

Release run
-----------

``signoff run signoff/txp.toml --release --out`` (a folder of its own) in route 11's checkout, on its layout
(1,993 s):

.. code-block:: text

    PASS  drc          3 of 3 items passed, 1984 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS txp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report marks the run as a release run, with no check left out (its list of checks not run is empty). It read
``build/txp/final.gds`` with the SHA-256 sum
6bf16fbd035f8f6df8acd1c26231bdb3d6de4655b4f9718d23284c64baf83365.

Route 11's layout is release 1.1 (doc/release.rst).
