Project checks on the routed levels (P11, T14)
==============================================

These are the project's own checks beside ``signoff``, run on the slice's
final database and on ``signoff``'s own run of it, and on the routed top
(T14) with the slice of P11. Each has a bad-input target that must fail, and
each was seen to fail there.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Slice (P11)
     - Top (T14)
   * - Floorplan rules
     - ``make check-floorplan-slice SLICE_STAGE=6_final``
     - 32 of 32 pass, 57.9% utilization without fill
     - 49 of 49 on ``6_final.odb``, own region 53.2%, center 64.8%
   * - Scan shift through every chain
     - ``make check-scan-slice``
     - 4 chains of 1,402 to 1,403 flops pass, 113 s
     - 20 chains pass (16 slice chains through the slices' final netlist,
       three of 1,856 to 1,857 core-clock flops, one of 83 hclk flops), 728 s
   * - Four-state reset check (Icarus)
     - ``make check-xprop``
     - 7 control outputs known after reset (RTL of the top)
     - as for the slice
   * - SLVT share
     - ``make check-slvt``
     - 20.9% (8,118 of 38,868 cells; taps, fill and decaps left out)
     - 17.3% (of 30,585 cells; taps, fill and decaps left out)
   * - IR drop at clock buffers and gates
     - ``make check-ir-clock``
     - 2.04 mV (0.32%) on VDD and 2.11 mV (0.34%) on VSS, both at register
       tree buffers, against the slice's 0.6% share
     - FAILS: 24.05 mV (3.82%) at the top's ``clkbuf_sram_4``, both levels
       added, and 670 of 9,756 clock-cell rails over 1.6%; the top's drop at
       the slice pins is 6.6 to 8.4 mV on VSS
   * - IR maps
     - ``make ir-maps``
     - ``ir_before_xfb_slice_VDD.png`` and ``ir_before_xfb_slice_VSS.png``
     - ``ir_before_xfb_VDD.png`` (worst 24.05 mV at ``clkbuf_sram_4``) and
       ``ir_before_xfb_VSS.png`` (worst 34.59 mV at the port buffer
       ``output1130`` on the south edge)
   * - Flat timing across the levels
     - ``make check-flat-timing``
     - the slice alone, as a check of the script: setup -90.7 ps at SS and
       hold -63.3 ps at FF in func, equal to sign-off's
     - setup -1,061.1 ps at SS and -566.8 ps at FF in func, +148.7 and
       +459.5 ps in shift; hold -475.6 ps at SS and -425.2 ps at FF in both
       modes, equal to the top's sign-off, whose own paths are the worst
   * - Clock skew and insertion delay
     - ``make report-clocks``
     - insertion 254.7 to 430.3 ps at SS (175.6 ps of skew) and 153.3 to
       302.8 ps at FF (149.5 ps) over 5,610 registers; the SRAMs at 320 to
       377 ps at SS
     - the top's registers 782.3 to 1,551.7 ps at SS (769.4 ps of skew) and
       472.0 to 1,166.1 ps at FF (694.2 ps), its SRAMs 819.6 to 1,379.4 ps at
       SS; the slices' registers 513.7 to 750.0 ps at FF in place

The IR figures come from ``signoff``'s power-virus run at its typical power
corner, fed at 0.70 V, and are given as a share of 0.63 V. ``signoff``
applies no 1.25 factor, so the limits are taken at the workload's power: 1.2%
a level for the rails and 1.6% for both levels together at a clock cell
(design review finding DR-11). The SRAMs' power is the estimate that the
specification gives, so the drops are estimates too.
