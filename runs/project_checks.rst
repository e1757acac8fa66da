Project checks on the routed slice (P11)
========================================

These are the project's own checks beside ``signoff``, run on the slice's
final database and on ``signoff``'s own run of it. Each has a bad-input
target that must fail, and each was seen to fail there. The top has no
routed database yet, so every check that reads the top fails on its missing
files and has not been run on real data.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Slice (P11)
     - Top
   * - Floorplan rules
     - ``make check-floorplan-slice SLICE_STAGE=6_final``
     - 32 of 32 pass, 57.9% utilization without fill
     - 49 of 49 on T7's placement
   * - Scan shift through every chain
     - ``make check-scan-slice``
     - 4 chains of 1,402 to 1,403 flops pass, 113 s
     - not run: no final netlist
   * - Four-state reset check (Icarus)
     - ``make check-xprop``
     - 7 control outputs known after reset (RTL of the top)
     - as for the slice
   * - SLVT share
     - ``make check-slvt``
     - 20.9% (8,118 of 38,868 cells; taps, fill and decaps left out)
     - 12.9% on T8's clock-tree database, not final
   * - IR drop at clock buffers and gates
     - ``make check-ir-clock``
     - 2.04 mV (0.32%) on VDD and 2.11 mV (0.34%) on VSS, both at register
       tree buffers, against the slice's 0.6% share
     - not run: the sum with the top's drop at the slice pins needs the
       top's sign-off run
   * - IR maps
     - ``make ir-maps``
     - ``ir_before_xfb_slice_VDD.png`` and ``ir_before_xfb_slice_VSS.png``
     - not drawn
   * - Flat timing across the levels
     - ``make check-flat-timing``
     - the slice alone, as a check of the script: setup -90.7 ps at SS and
       hold -63.3 ps at FF in func, equal to sign-off's
     - not run: no routed top
   * - Clock skew and insertion delay
     - ``make report-clocks``
     - insertion 254.7 to 430.3 ps at SS (175.6 ps of skew) and 153.3 to
       302.8 ps at FF (149.5 ps) over 5,610 registers; the SRAMs at 320 to
       377 ps at SS
     - not run: no routed top

The IR figures come from ``signoff``'s power-virus run at its typical power
corner, fed at 0.70 V, and are given as a share of 0.63 V. ``signoff``
applies no 1.25 factor, so the limits are taken at the workload's power: 1.2%
a level for the rails and 1.6% for both levels together at a clock cell
(design review finding DR-11). The SRAMs' power is the estimate that the
specification gives, so the drops are estimates too.
