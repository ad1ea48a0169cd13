Clock roots at their pins and fed read delay cells, built clean
===============================================================

Run "route 10" is ``make signoff`` from a clean clone of commit 397fbc2, which carries the clock tree changes of
run clock 1 (runs/clock_first.rst) on the flow of run route 9. It ran beside route 9 and took 10,679 s. The
pending list of 397fbc2 holds the record, since runs/signoff.csv still holds route 9's figures.

Build
-----

The databases up to scan stitching equal those of route 9, and the clock tree and routed databases equal those of
run clock 1 (MD5 sums), so the new clock stage repeats too.

.. code-block:: text

    clock: ring_clk root 12 um from its pin
    clock: apb_clk root 16 um from its pin
    clock: 385 leaf drivers split for nets over 200.0 um, 9 read delay cells fed apart
    clock: ring_clk registers at ss: 7870, arrival 4.613 to 4.936, mean 4.753 ns
    route: global overflow 0
    route: worst read latch margin 0.167 ns
    route: 0 nets routed longer than twice their span and 500 um
    route: 0 detailed routing violations, 0 antenna nets after 3 repair rounds
    eco: no access point on u_ingress.u_group_table.g_entry\[18\].g_used.addr\[14\]_reg/RESET_B, attempt 1
    eco: routed layout: setup 0.000 ns (0 endpoints), hold 0.144 ns (0 endpoints), 240 slew, 33 capacitance, 0 antenna nets
    eco: 0 clock leaf buffers given a twin
    eco: slew round 1: 20 pins on 1 nets over the slew limit
    eco: 0 detailed routing violations after 2 antenna rounds, 0 antenna buffers, 1 slew buffers
    eco: after: setup 0.000 ns (0 endpoints), hold 0.144 ns (0 endpoints), 0 slew, 0 capacitance, 0 antenna nets

One net was still over the slew limit on the extracted layout after the ECO's repair, and its slew round buffered
it. The ECO twinned no clock buffer.

Sign-off
--------

.. code-block:: text

    OPEN  record       20 of 21 items passed, 0 s
    SIGNOFF OPEN txp (not signed off): 29 passed; open: record; not applicable: frozen, rebuilt, levels, faults

Every check passed but the record, whose one miss is the excepted endpoints (6,912 against route 9's 6,906, which
must match exactly). The txp_ihp runs passed every check that they run, and every own check passed. ``make
signoff`` ended with status 0, since OPEN is not a failure.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - route 9
     - route 10
   * - ring_clk at the registers at ss, own measurement (ns)
     - 4.946 to 5.440, mean 5.202
     - 4.303 to 4.791, mean 4.573
   * - ring_clk at the registers at tt and ff, mean (ns)
     - 2.903, 1.893
     - 2.555, 1.674
   * - apb_clk at the registers at ss, mean (ns)
     - 1.754
     - 1.629
   * - ring_clk skew over the registers at ss (ns)
     - 0.494
     - 0.489
   * - clock-pin slew at tt (ps, limit 150)
     - 131.45, at a read latch
     - 113.45, at a register
   * - clock leaf buffers twinned by the ECO
     - 2
     - 0
   * - port registers from the mean clock arrival at ss, ring_clk and apb_clk (ns)
     - 0.190, 0.123
     - 0.197, 0.107
   * - hold at ff (ns)
     - +0.123
     - +0.144
   * - worst slew at ss (ns, limit 1.5)
     - 1.411
     - 1.340
   * - SRAM latch margin, worst (fast, ns)
     - 0.152
     - 0.164
   * - IR drop, VDD and VSS
     - 0.80%, 0.77%
     - 0.80%, 0.77%
   * - power on the workload run (mW, an estimate), of it the clock tree
     - 156.0, 20.2
     - 156.3, 20.5
   * - cell area (um2), utilization (plan check)
     - 516,853, 46.9%
     - 518,527, 46.9%
   * - wirelength (um)
     - 4,092,238
     - 4,084,196

The mean ring_clk insertion delay fell by 0.63 ns at ss (12%) on the extracted layout, more than the 0.44 ns that
the tree stage's placement estimates gave. Skew stayed as it was.

Record on route 10
------------------

In a second checkout of 397fbc2 with tb/pending emptied and its build folder linked to route 10's, ``signoff run
signoff/txp.toml --record`` on route 10's layout took 2,144 s:

.. code-block:: text

    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

runs/signoff.csv now holds those figures, and tb/pending is empty. Route 9's layout stays release 1.0 until a
clean ``make signoff`` of that commit gives SIGNOFF PASS, and no such run has been made yet.
