Hold buffers of release 2.0 by path class
=========================================

Release 2.0 (run route 15) has 3,142 hold buffers, 261 more than release 1.2's 2,881. Of these, 318 sit on input
port nets, against 325 in release 1.2, so the growth lies inside the block. We classed every hold buffer of run
route 15's final database by the path that it delays, and did the same on release 1.2's final database as run eco 2
built it (build/eco1/txp of a clone of commit 6130ceb, the same database as run eco 1's). Neither layout was built
again.

The query
---------

flow/hold_classes.tcl is a report script, not a stage. It reads the final database with the ff Liberty file, the
SRAM views, the final ff extraction (eco.final.ff.spef) and the shift constraints. The resizer names its hold
buffers hold<n>. Each one is traced back through buffers to the pin that drives it, and forward through buffers
to the register data pins that it delays. Where the load is logic, the query follows the logic on to the register
pins that it reaches. A buffer then goes into the first class that fits:

- input port, when an input port drives it
- lockup latch crossing, when it leaves or enters a scan_lockup latch
- scan shift link, when it delays the SCD of the flop that follows its driving flop on a chain
  (build/txp/scan_order.txt)
- SRAM input, when one of its loads is a macro pin
- register to register, when its loads are register data pins
- other

For every chain link, the script also takes the worst hold path to the capturing SCD pin at ff in shift mode. It
reports the clock's earliest arrival at the launching flop, the latest at the capturing flop, and the Q to SCD
delay that the check asks for (the required time less the launch arrival).

.. code-block:: text

    env FLOW_BUILD=build/txp KIT_DIR=build/kit HOLD_CLASSES_OUT=build/txp/hold_classes \
        openroad -no_init -no_splash -threads 1 -exit flow/hold_classes.tcl

For release 1.2 the same command ran in the clone of 6130ceb with FLOW_BUILD=build/eco1/txp (54 s on one thread).
Run route 15's report:

.. code-block:: text

    input_port                318
    lockup_crossing             0
    scan_shift_link          2456
    sram_pin                    1
    register_to_register      331
    other                      36
    total                    3142
    scan shift links that also delay other register pins: 93
    other: {no register pin} 1 {output port} 35

Classes
-------

Both totals and both port counts equal the figures in Santol-TXP releases, section Release 2.0. The stage that put
each buffer in was found by name: a buffer already in the tree stage's database (cts.odb) came from the tree stage,
and any other from the route stage. The ECO stage put in none in either build, since its hold repair runs only on
negative slack and run route 15's routed layout stood at +0.079 ns. Release 1.2's buffers are release 1.1's, with
the same names in its route and final databases.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2, tree stage
     - release 1.2, route stage
     - release 2.0, tree stage
     - release 2.0, route stage
     - change
   * - input port
     - 325
     - 0
     - 318
     - 0
     - -7
   * - lockup latch crossing
     - 0
     - 0
     - 0
     - 0
     - 0
   * - scan shift link
     - 2,192
     - 32
     - 2,213
     - 243
     - +232
   * - SRAM input
     - 0
     - 0
     - 1
     - 0
     - +1
   * - register to register
     - 325
     - 6
     - 293
     - 38
     - 0
   * - other
     - 1
     - 0
     - 1
     - 35
     - +35
   * - total
     - 2,843
     - 38
     - 2,826
     - 316
     - +261

Inside the block the growth is 268 buffers, which are 232 more on scan shift links, 35 on the drop port outputs and
one on an SRAM input. Seven of release 2.0's input port buffers (eight in release 1.2) are on scan_in ports. The SRAM buffer delays
u_ingress.qw_empty[0]_reg into a descriptor macro data pin. In each release, one buffer of the class other follows
a reset synchronizer's second stage to reset pins. The other 35 in release 2.0 delay u_drop.drop_data registers to
the drop_data ports. 93 of release 2.0's shift link buffers (104 in release 1.2) also delay a functional D pin.

Cause
-----

The tree stage put in about as many buffers in both builds (17 fewer in release 2.0). The growth is in the route
stage, which put in 316 against 38. Release 2.0's route stage balances the taps again on the global routes (four
rounds, with 124, 85, 45 and 35 tap delay cells changed). This step comes after the tree stage's hold repair and
before the route stage's own, and release 1.1's route stage has no such step. The balance adds delay in front of
early taps. It raised the mean ring_clk register arrival on the global routes from 3.295 to 3.424 ns at ss, and
from 1.205 to 1.254 ns at ff. A chain link that runs from a tap that kept its clock to a tap that was delayed loses
that delay from its hold slack. The route stage's hold repair then found far more endpoints under its 0.20 ns
margin at ff:

.. code-block:: text

    run route 15:
    [INFO RSZ-0046] Found 327 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |   0.052 |   0.000 | u_secondary.g_memory.g_slice[1].u_sram.rd_data[10]_reg/SCD
    [INFO RSZ-0032] Inserted 316 hold buffers.
    release 1.1's build in run eco 2:
    [INFO RSZ-0046] Found 38 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |   0.168 |   0.000 | u_primary.g_entry[4].data[124]_reg/SCD
    [INFO RSZ-0032] Inserted 38 hold buffers.

We found the tap of each chain flop by following its clock net up to its clock_tap cell. That was a query on the
final database outside the committed script. For each link we then took the shift of the capturing tap less that
of the launching tap, from the route stage's tap reports. Those reports give the latest register behind each tap at
ss on the global routes, before and after the balance.

.. list-table::
   :header-rows: 1

   * - chain links of run route 15
     - links
     - capture tap shift less launch tap shift, median
     - links over +0.02 ns
   * - buffered in the route stage, two taps
     - 240
     - +0.201 ns
     - 222
   * - buffered in the route stage, one tap
     - 3
     - 0
     - 0
   * - buffered in the tree stage, two taps
     - 1,370
     - -0.006 ns
     - 441
   * - without a buffer, two taps
     - 1,325
     - 0.000 ns
     - 453
   * - one tap (843 buffered in the tree stage, 4,169 without a buffer)
     - 5,012
     - 0
     - 0

The functional paths follow the same pattern. In 33 of the route stage's 38 register to register buffers, the
capturing register's tap was delayed more than the launching one's, mostly by 0.14 to 0.35 ns at ss. The 35 drop
port buffers come from 35 of the 36 drop_data registers behind tap clock_tap_ring_clk_0, which the balance left at
3.384 ns. The ports' hold check is taken against the clock at the reference register that the port budgets name,
the register nearest the mean arrival. On the final layout that register is u_desc.slot_last[40]_reg, behind
clock_tap_ring_clk_102, which the balance moved from 3.327 to 3.499 ns.

On the final layouts, the clock asks about as much of a buffered link in both releases. The later arrival at the
capture flop remains in release 2.0's route stage links (timed at ff in shift mode with the final extraction):

.. list-table::
   :header-rows: 1

   * - chain links
     - release 1.2
     - release 2.0
   * - with a hold buffer
     - 2,224 (5 with both flops on one clock net)
     - 2,456 (none on one clock net)
   * - capture less launch clock, median and 90% point
     - 0.162, 0.203 ns
     - 0.118, 0.168 ns
   * - Q to SCD delay asked for, median and 90% point
     - 0.034, 0.096 ns
     - 0.040, 0.107 ns
   * - the same, route stage links alone
     - 0.035, 0.103 ns (32 links)
     - 0.067, 0.124 ns (243 links)
   * - without a hold buffer
     - 5,726
     - 5,494
   * - Q to SCD delay asked for, median and 90% point
     - -0.027, 0.008 ns
     - -0.024, 0.016 ns

The capture less launch figure sets the latest arrival at the capturing flop against the earliest at the launching
flop, with the 5% derates. It is smaller in release 2.0 because the tree is shorter. The ECO's clock balance cells
did not cause the growth. They went in after every hold repair and put in no buffer.

In plain words, release 2.0's route stage delays the clock of many taps by about 0.2 ns at ss, after the tree stage
has already repaired hold. Chain links, a few functional paths and the drop port outputs that run from an unmoved
tap into a delayed one fall below the 0.20 ns hold margin at ff. The route stage then gives each of them a buffer.
The buffers follow the balanced clock, and sign-off passes with them (hold +0.090 ns at ff).

Not checked
-----------

- We did not time the layout without the buffers, so the hold slack of each link at ff without its buffer is not
  known. Whether the route stage's buffers are all still needed on the final layout is therefore open. With their
  buffers, those links have at least +0.425 ns of hold slack at ff in shift mode.
- The tap shifts are at ss on the global routes, from the route stage's tap reports. No per-tap figure at ff was
  recorded. The arrivals at the time of the route stage's hold repair were not rebuilt.
- The route stage picks its own reference register for the port budgets when it reads the constraints, and its log
  does not name it. The reference named above is sign-off's on the final layout.
- The classes come from the netlist and the scan order. The links are timed in shift mode only, while the flow
  repairs hold under the functional constraints with the scan controls free.
- The tap of each flop and the split by stage come from queries outside flow/hold_classes.tcl.
