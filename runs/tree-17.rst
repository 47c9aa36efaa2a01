tree-17: global routing with a hold margin into the memories
============================================================

Run tree-17 took tree-14's clock tree database (4_cts.odb of tree-14, copied, which is rel-5's
placement with the clock tree scripts of commit e41ad86) through the global routing stage with the
scripts of commit e503d84 (``make grt`` in a copy of the checkout, 8 threads). It is a development
run on the way to release 1.4, not a release, and it was not routed further: the closing run rel-6
starts from the same commit and, since its placement came out identical to rel-5's
(3_place.odb with the same MD5 sum) and its clock tree stage printed the same memory branch lines
as tree-14's, it routes this database.

Cause
-----

tree-14 read hold +1.22 ps at FF from ``fetch_wr_record[126]`` into bank a0 in sign-off's timing
(runs/tree-trace-1.rst). The path is all RVT (the flop's ``QN``, a BUFx5, an OAI21, an AO21 and a
BUFx3 into ``wd_in[126]``), so the ECO stage's threshold swaps could not help it. The global routing
stage's repair had left it at its 10 ps hold margin (the repair's last line read 10.014 ps): on the
stage's estimate the bank clock pins came +6.5 to +14.0 ps after the registers' mean at FF, and on
the routed wires +18.5 to +26.2 ps, 12.0 to 12.2 ps later; the stack's pin came 7.8 ps later. The
cause of that offset is still not found (runs/tree-trace-1.rst).

Change
------

flow/grt_pre.tcl gives the nine memories' clock pins a hold uncertainty of 23 ps (the SDC's 8 ps and
15 ps more: the 12.2 ps and a rounding) for the stage's repair, and flow/grt_post.tcl takes it off
before the stage writes its database and SDC, so that detailed routing, the ECO stage and sign-off
read the SDC's 8 ps. In OpenSTA a pin's uncertainty replaces the clock's at that pin, so each step
times one bank input (``u_record_buffer.bank_a0.u_macro/wd_in[0]``) before and after and stops if
its hold moves by other than the 15 ps. With a 10 ps base in place of 8, on tree-14's 4_cts.odb,
the step stopped as it should::

    [INFO FLW-0931] memory hold margin: set_clock_uncertainty moves the bank input's hold by 17.000 ps
    [ERROR FLW-0932] the memory hold margin moved the bank input's hold by 17.000 ps, not 15.0: the SDC's hold uncertainty is not 8 ps

Result
------

From the stage's log (5_1_grt.log)::

    [INFO FLW-0931] memory hold margin: set_clock_uncertainty moves the bank input's hold by 15.000 ps
    [INFO RSZ-0046] Found 705 endpoints with hold violations.
        final |       0 |     669 |            0 |    +0.2% |  10.014 |   0.000 | u_refetch_unit.beat_data[12]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 669 hold buffers.
    Took 1259 seconds: repair_timing -setup_margin 30 -hold_margin 10 -repair_tns 100 -skip_buffer_removal -verbose
    [INFO FLW-0931] memory hold margin: unset_clock_uncertainty moves the bank input's hold by -15.000 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - tree-14
     - tree-17
   * - endpoints under the hold margin before the stage's repair
     - 342
     - 705
   * - hold buffers inserted by the stage
     - 341
     - 669
   * - the stage's repair time
     - 967 s
     - 1,259 s
   * - overflow after the stage
     - 0
     - 0 (31.15% of the routing resources used)
   * - setup WNS / TNS at SS on the stage's estimate
     - -11.05 / -49.90 ps
     - -11.05 / -49.90 ps

The 328 further buffers lie on the memories' inputs. In tree-14's partition-phase power at TT (its
final netlist and the workload run's gate-level activity), the 1,157 cells that drive memory inputs
draw 0.249 mW together, 0.215 uW each on average, most of it the switching of the memory pin and
its wire, which a hold buffer takes over rather than adds. The further buffers are expected to add
at most 328 times that mean, 0.07 mW, against the release's allowance of 1% of rel-5's 14.460 mW
(0.145 mW); rel-6's power-ratio check gives the measured figure.

Whether the margin is enough is decided on the routed wires, by rel-6's sign-off.
