rel-8: closing run of commit 0eecd10 for release 1.5 (first session: through global routing)
============================================================================================

Rel-8 runs ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 0eecd10 into an empty
build folder, at 8 threads. It started at 19:29 UTC on 27 December, with nothing else writing into its
folder and no other flow run beside it. The commit carries the handshakes' held data without reset
(rtl/handshake.sv), the functional SDC's 0.5 ns bounds on the eight event toggles and on ``rst_n``
into the ``hclk`` reset synchronizer and the setup multicycle of 3 from ``hresetn``
(constraints/func.sdc), the resets run's end-crossing sweeps (tb/strsort_tb.sv), the clock tree
stage's mend for a far-pin group without sibling registers (flow/clock_balance.tcl, commit
de5fea5) and the floorplan on the pin plan's outline (flow/config.mk, commit ac23f96). Commit
0eecd10 differs from ac23f96 in README and records only.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - rel-6 (release 1.4)
     - rel-8
   * - synthesis
     - 2 min 50 s, 0.9 GB, 123,915 cells
     - 6 min 27 s, 0.9 GB, 124,364 cells, 26,295 um2
   * - floorplan
     - not recorded
     - 4 min 54 s, 1.2 GB
   * - placement (global, pins, resize, detailed)
     - 17 min 42 s, 2.4 GB
     - 33 min 21 s, 2.4 GB (global placement 18 min 24 s)
   * - clock tree and repair
     - 30 min 26 s, 2.8 GB, 3,192 hold buffers
     - 49 min 29 s, 2.8 GB, 1,951 hold buffers
   * - global routing and repair
     - 35 min 8 s, 4.6 GB, 669 hold buffers, no overflow
     - 1 h 4 min 51 s, 4.6 GB, 298 hold buffers, no overflow (31.15% of the routing resources)
   * - detailed routing (jemalloc)
     - 2 h 0 min 41 s, 40.9 GB, 0 violations
     - stopped in its first session, see below
   * - ECO stage, finish and GDS
     - 11 min 39 s
     - not reached

The stage times are the logs' elapsed times, and the memory figures their peak resident sizes.

.. list-table:: Flow's view, SS setup and FF hold
   :header-rows: 1

   * - Stage
     - rel-6
     - rel-8
   * - detailed placement, ideal clocks
     - not recorded
     - -138.56 ps, TNS -17,621 ps
   * - clock tree repair
     - 3,192 hold buffers
     - -35.17 ps, TNS -37.30 ps, hold +9.41 ps; 1,951 hold buffers
   * - global routing repair
     - -11.05 ps, TNS -49.90 ps; 669 hold buffers
     - -52.49 ps, TNS -74.75 ps over 4 endpoints, hold +6.60 ps; 298 hold buffers
   * - routed wires
     - -23.40 ps, -1.80 ps
     - not reached
   * - after the ECO stage
     - +5.30 ps, -1.80 ps, 56 SLVT
     - not reached

At global routing the one endpoint far under target is ``equal_final``, from
``u_read_aligner.pivot_depth[1]`` through the pivot comparison (about 865 ps of buffers and logic
from the launching register's output, all LVT but one OR3x1 in RVT). Its launching register sits
under the datapath gate at 344 ps and the capture under the sequencer's data gate at 280 ps, so the
clock tree costs the path 64 ps there. The repair at global routing began at -67.02 ps (bank b1's
``wd_in[54]``) over 2,759 endpoints under its 30 ps margin, had the design at -59.44 ps with
``equal_final`` worst after ten moves, and ended at -52.53 ps with
``[WARNING RSZ-0062] Unable to repair all setup violations``.

runs/rel-8-units.png is rel-8's global routing database (flow/image.tcl and flow/image.py, the
scripts of ``make final-image``, run at 01:10 UTC on the stage's database): the units sit as on
rel-6 and pre-1, the sequencer west of the compactor above banks A2 and A3, the record buffer and
aligner between the two bank rows.

The ECO stage swaps cells of a failing path to SLVT on the routed wires; on this path 12% of 865 ps
would be about 100 ps, against the 57 ps that the 5 ps target asks at global routing. Whether it
closes the path on the routed wires is for the rest of the run to show (rel-5 went from -60.7 ps at
global routing to +5.6 ps after the ECO stage, rel-6 from -11.05 to +5.30 ps).

Where the first session left it
-------------------------------

Every stage up to global routing ran slower than on rel-6: placement 33 min against 18 (global
placement alone 18 min 24 s, nine routability iterations from a weighted congestion of 1.0403 to
1.0099, the same figures as in CI's clone of commit ac23f96), the clock tree stage 49 min against 30
(its timing repair 16 min of it) and global routing 65 min against 35 (timing repair 29 min over
2,759 endpoints under its 30 ps margin, pin access 15 min). Detailed routing started at 22:08 UTC.
Its first pass took 59 min and left 43,869 violations (rel-6: 42,349); the second took 1 h 18 min 35
s and left 7,294 (rel-6: 7,023), and the third had reached 60% with 5,943 at 01:09 UTC. A closing
run at this pace needs about seven hours from an empty folder to the release run, more than fits in
one working session, so the run was ended by hand at 01:09 UTC, during detailed routing, and the
session landed. Nothing of rel-8 is signed off.

The build folder keeps the finished stages: synthesis, floorplan, placement, the clock tree and
global routing, each with the hash of its inputs' content. A later session resumes the run with a
clean clone of the same commit and that folder as build/ (``make signoff SIGNOFF_ARGS=--record``):
the stages whose inputs are unchanged print ``inputs unchanged``, and detailed routing, the ECO
stage, the final stage, sign-off, the own checks, the hand-off views and the release run follow. If
the folder is not given back, the run starts again from an empty folder.
