macro-power: memory power for the drop analysis
===============================================

The eight record banks are the kit's fakeram_256x128 and the partition stack is its fakeram_32x46.
The specification takes 3.5 mW for a bank accessed every cycle, 0.3 mW for a deselected bank and
1 mW for the stack. The kit's Liberty views give other figures, so ``macro_mw`` in the ``[power]``
table of the sign-off configuration makes up the difference. This record derives the values from
the Liberty views alone, at 1 GHz.

Liberty figures
---------------

Both views are typical only (``nom_voltage : 0.7``) and give energy in pF times V squared, which
is pJ (``capacitive_load_unit (1,pf)``, ``voltage_unit : "1V"``). Every table is flat over its
slew index (9 ps to 227 ps), so the input slew does not matter. The read port ``rd_out`` has no
internal power, and its load is charged to the switching power of the nets it drives. The two
views differ only in their word and address widths.

The clock pin of both views::

    pin(clk)   {
        ...
        internal_power(){
            rise_power(fakeram_256x128_energy_template_clkslew) {
                index_1 ("0.009, 0.227");
                values ("1.345, 1.345")
            }
            fall_power(fakeram_256x128_energy_template_clkslew) {
                index_1 ("0.009, 0.227");
                values ("1.345, 1.345")

Each of ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in`` (for ``wd_in`` under ``when : "(we_in)"``
and ``when : "(! (we_in) )"`` alike)::

                values ("0.013, 0.013")

and the leakage::

    cell_leakage_power : 128.900;

in ``leakage_power_unit : "1uW"``.

.. list-table::
   :header-rows: 1

   * - Item
     - fakeram_256x128
     - fakeram_32x46
   * - Clock, per edge
     - 1.345 pJ
     - 1.345 pJ
   * - Each input pin bit, per transition
     - 0.013 pJ
     - 0.013 pJ
   * - Address and data bits
     - 8 and 128
     - 5 and 46
   * - Leakage
     - 128.9 uW
     - 128.9 uW

Access every cycle
------------------

The clock makes two edges a cycle, which at 1 GHz is 2 x 1.345 pJ x 1 GHz = 2.690 mW whenever the
macro's clock runs. The clock pin has no ``when`` condition, so the clock costs the same with the
macro deselected. For a read in every cycle, ``ce_in`` is held high, ``we_in`` is held low, and a
random row flips half of the address bits, 4 x 0.013 pJ = 0.052 pJ a cycle. A write of random data
in every cycle also flips 64 data bits, 64 x 0.013 pJ = 0.832 pJ.

.. list-table::
   :header-rows: 1

   * - Bank, every cycle at 1 GHz
     - Read (mW)
     - Write (mW)
   * - Clock
     - 2.690
     - 2.690
   * - Address, random rows
     - 0.052
     - 0.052
   * - Write data, random
     - 0
     - 0.832
   * - Leakage
     - 0.129
     - 0.129
   * - Liberty total
     - 2.871
     - 3.703
   * - As OpenSTA counts it
     - 2.819
     - 2.819

OpenSTA leaves out the energy of the bus pins. On a netlist of one bank with the clock at 1 ns,
``report_power`` gave 2.819 mW (2.690 internal, 0.129 leakage) with the address and data toggling
in every cycle and with them steady, the same for the stack. Toggling ``ce_in`` once a cycle added
0.013 mW, so the scalar pins are counted and the bus pins ``addr_in`` and ``wd_in`` are not. The
sign-off power check runs on the same Liberty views with the workload's activity, so 2.819 mW is
what it finds for a bank that is clocked in every cycle.

How the sign-off check adds macro_mw
------------------------------------

By the sign-off tool's help (layout, sections power and ir), ``macro_mw`` is added to each instance
of the named macro, and the drop analysis runs at the power that the workload gives. The Liberty
part follows the simulated activity. The added part is fixed and is not scaled by activity, so it
is added in the same amount to a deselected bank with its clock gated off.

Proposed values
---------------

The added power brings an accessed bank from 2.819 mW to 3.5 mW and the stack from 2.819 mW to
1 mW.

.. list-table::
   :header-rows: 1

   * - Macro
     - Estimate (mW)
     - Liberty as counted (mW)
     - macro_mw (mW)
   * - fakeram_256x128
     - 3.5
     - 2.819
     - 0.68
   * - fakeram_32x46
     - 1.0
     - 2.819
     - -1.82

The full-load window has every bank active, so these values give the banks 3.5 mW there. In
the partial and idle windows a bank whose gate is off has its leakage of 0.129 mW plus 0.68 mW,
0.81 mW against the estimate of 0.3 mW. The stack sits on the free-running clock and has 2.819 mW
from the Liberty view in every window.

Not checked
-----------

The configuration check accepts a negative ``macro_mw``, but no power or drop run has yet shown
how a negative value is applied. If it is refused, 0 for the stack leaves it 1.82 mW above its
estimate, which errs on the high side for the drop. A bank written with random data in every cycle
would reach 3.70 mW by its own Liberty pin energies alone, and no tool here counts that part.
