Route 17: release 2.0.2, antenna ratios with the diode's true gate area
========================================================================

Run "route 17" lays out release 2.0.2, which is release 2.0.1 with the antenna repair judged on the cells' real
gate areas. It ran every stage, synthesis included, at commit 4663287 in the working checkout, in a new build
folder, with the backend at 6 threads. Figures are at ss unless a corner is named.

Cause and fix
-------------

Release 2.0.1's GDS, measured layer by layer with the metal and gates inside the SRAMs and cells, breaks the
technology LEF's partial side-area ratio on 86 nets, though sign-off's antenna check passed it. The kit's cell LEF
gives the diode cell's ``DIODE`` pin an ``ANTENNAGATEAREA`` of 0.4347 um2, equal to its diffusion, while the cell
draws no gate. OpenROAD's ``check_antennas`` and ``repair_antennas`` counted each diode as gate area, so a diode
both lowered the ratio and raised its limit. A net of one buf_2 input (0.159 um2) and eleven diodes was judged at
276 on met4 where its metal over its one real gate gives 8572 against 4869.

The kit stage (flow/kit.tcl) now writes a run-time copy of the cell LEF without that gate area, and every stage
reads the copy. The SRAM LEF copies already gave each input pin an ``ANTENNAGATEAREA`` of 0.06 um2, and every input
pin of the kit's cells has one. With the copy read, ``check_antennas`` on release 2.0.1's layout finds 86 nets,
the same 86 that ``make check-antenna-gds`` finds on its GDS. With the kit's LEF it finds none.

The antenna repair on the global routes then placed many more diodes and jumpers. A diode beside a spare island's
tie cell stopped the route stage's placement check in the first attempt of this run (DPL-0033 on
``spare_16_tie_2``), after its detailed route. The route stage now releases the tie cells' padding before its fill,
as the ECO stage did already (commit 4663287), and the stage ran again from the tree stage's database.

The own check ``make check-antenna-gds`` (signoff/checks/antenna_gds.py, commit f90b970) measures the ratios on the
final GDS and is in the own checks. On release 2.0.1's layout, rebuilt at commit 9241afb on this machine, it fails:

.. code-block:: text

    antenna_gds: 86 violations (li1 0, met1 0, met2 1, met3 57, met4 28, met5 0, mcon 0, via 0, via2 0, via3 0, via4 0); 436918 net stages judged; 389 s; worst ratio 5800 against 2948 on met3

The worst nets there: net7117 (``u_ingress.u_group_table.read_addr[6]_reg/D``) 5800 against 2948 on met3,
net10805 5728 against 3130 on met3, net10836 8422 against 4869 on met3, net9372 8572 against 4869 on met4 and
net11340 5465 against 2952 on met4. That rebuild's GDS has the SHA-256 sum
e0a63d392bc328715e49d1ada358d5ce314c49ca03b97445c6a7bc3699cf9d4e, not release 2.0.1's
29335aa73fed5b13692c04b566492ed3794df463d13a07814b76f07c60c6dde6: its tree stage gave route 16's figures, and
where the two layouts part was not looked for.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - figures
   * - synthesis, floorplan, global placement, placement
     - 21, 2, 924, 163
     - netlist identical to that of the release 2.0.1 rebuild (same MD5 sum)
   * - scan stitch, spare cells
     - 37, 5
     - 8 chains; 54 islands, 1,188 cells, as route 16
   * - clock tree
     - 237
     - as route 16: ring_clk registers 3.060 to 3.464 ns, mean 3.237 (ff 1.112 to 1.303)
   * - route
     - 2,301 (the second attempt)
     - overflow 0; tap rebalance rounds of 106, 67, 31 and 24 taps; read latch margin 0.159 ns; the antenna repair
       on the global routes found 2,214 violations and placed 10,044 diodes and 1,613 jumpers in its five rounds
       and the three after detailed routing; 0 DRC, 1 antenna net (``qw_data[123]``, 2645 against 400 on met2 on the
       GDS of the route stage's DEF) after 3 repair rounds
   * - ECO
     - about 2,160 over four attempts (the last 1,442)
     - the first three stopped in detailed routing with no access point on
       ``u_regs.g_count[0].value[26]_reg/RESET_B``,
       ``u_ingress.u_group_table.g_entry[10].g_used.addr[27]_reg/RESET_B`` and
       ``u_ingress.u_group_table.g_entry[0].g_used.addr[43]_reg/RESET_B``, and make's loop added each pin to the
       nets routed again; the fourth passed. Routed layout: hold +0.137, 632 slew and 49 capacitance pins, 1 antenna
       net; 69 tap and 107 cluster delay cells; 612 cells new, resized or moved, 5,224 nets routed again, overflow
       0; 3 antenna rounds with 131 diodes and 2 antenna buffers; after: setup 0.000, hold +0.077, 0 slew, 0
       capacitance, 0 antenna nets
   * - finish and views
     - 75
     - 10,175 diodes in the final database (route 16: 7,214)

The final GDS has the SHA-256 sum 37a54ca223a23ec094ae492087a4b73375160ae7ef1d7bce67a406d81078d7e3, and
``make check-antenna-gds`` on it, run by hand before the sign-off:

.. code-block:: text

    antenna_gds: 0 violations (li1 0, met1 0, met2 0, met3 0, met4 0, met5 0, mcon 0, via 0, via2 0, via3 0, via4 0); 436975 net stages judged; 444 s

Sign-off
--------

The sign-off record (runs/signoff.csv) was written again on this layout first, since its exact counts had moved
(``signoff run signoff/txp.toml --only bench,size,placement,routing,power,slack,sdc,constrained,exceptions
--record``; commit d9f7c0d: cell area 549,029 um2 against 541,624, 6,886 excepted endpoints against 6,884). Then ``make
signoff`` ran in the working checkout at that commit, with every stage and view up to date, and beside it the release
run ``signoff run signoff/txp.toml --release`` on the same layout. Both gave SIGNOFF PASS on txp, 30 checks, the
lock and the record among them (DRC in 1,776 and 1,795 s, LVS in 1,096 and 1,101 s):

.. code-block:: text

    PASS  antenna      1 of 1 items passed, 382 s
    PASS  lvs          11 of 11 items passed, 1096 s
    PASS  drc          3 of 3 items passed, 1776 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS txp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off figures: clock power 19.623 mW (at most 20.5), power 156.45 mW, setup 0.000 ns (read latch borrowing),
hold +0.053 ns at ff, clock-pin slew 113.2 ps at tt, port registers within 0.210 ns of the mean arrival, IR drop
0.79% on VDD (14.3 mV), wire length 4,286,002 um, cell area 549,029 um2, 37,124 logic cells by its count, 42,242
timed and 6,886 excepted endpoints, 0 DRC markers, LVS clean with the SRAMs as black boxes. Bench 16 of 16,
coverage (797 of 799 lines, 249 of 251 branches), mutants (30 of 30, 17 of 20 in control logic) and gatesim (24 of
24) passed. The IHP netlist runs passed every check that they ran. ``make timing-figures``: setup +1.355 ns in func
(``u_add.add_ready[1]_reg/D``) and +6.515 ns in shift at ss; largest latch borrow 2.302, 1.625 and 1.325 ns at ss,
tt and ff.

Own checks
----------

In the ``make signoff`` run: four-state on the RTL and on the final netlist PASS, traces 9,611 cycles with none
different, SRAM latch PASS (worst margin 0.471, 0.318 and 0.206 ns at slow, typical and fast), scan shift PASS (8
chains, 1,253 shift cycles), layout targets PASS (utilization 47.4%), IHP timing PASS (+4.872 ns), antenna diodes
PASS (10,175), antenna ratios on the GDS PASS (0 violations, 407 s), the descriptor queue proof PASS, and clock
latency PASS:

.. code-block:: text

    clock     pins        count    ss min   mean    max   skew    tt min   mean    max   skew    ff min   mean    max   skew
    ring_clk  registers    8154     3.145  3.331  3.575  0.431     1.732  1.853  2.035  0.303     1.132  1.222  1.347  0.215
    apb_clk   registers      89     1.521  1.598  1.693  0.172     0.862  0.889  0.926  0.063     0.581  0.596  0.618  0.037
    clock_latency: ring_clk registers at ss: mean 3.331 ns (target 3.50), skew 0.431 ns (target 0.50)

What was not done
-----------------

- The layout was not rebuilt in a clean clone; the run used the working checkout, whose stage inputs were those of
  commit 4663287 throughout.
- Where the release 2.0.1 rebuild of this machine parts from run route 16's layout (different GDS sums, same tree
  figures) was not looked for.
- No foundry antenna deck was run; the GDS check judges the partial ratios of the technology LEF only.
