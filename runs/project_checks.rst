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

Project checks on the routed top T18d
-------------------------------------

The same checks on run T18d, the top's layout after T14, with the slice of
P11 (``SLICE_STAGE=6_final TOP_STAGE=6_final``), read from T18d's sign-off
run (``build/signoff/xfb``). The slice's own checks were not run again,
since P11 is unchanged.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Top (T18d)
   * - Floorplan rules
     - ``make check-floorplan-top``
     - 49 of 49 pass; own region 55.1% of 32,230 um2, center 67.0%, spine
       4.8%
   * - Scan shift through every chain
     - ``make check-scan-top``
     - 20 chains pass (three of 1,856 to 1,857 core-clock flops, one of 83
       hclk flops, 16 through the slices' final netlist), 778 s
   * - SLVT share
     - ``make check-slvt``
     - 15.7% (5,675 of 36,102 logic cells; taps, fill and decaps left out)
   * - IR drop at clock buffers and gates
     - ``make check-ir-clock``
     - passes: worst 9.45 mV (1.500% of 0.63 V) at the slice register-tree
       buffer ``u_slice2/clkbuf_3_2_0_clk_regs``, both levels added, and 0
       of 9,410 clock-cell rails over 1.6%. The top's own drop at the slice
       pins is 6.59 to 7.41 mV on VDD (1.05% to 1.18%) and 4.60 to 6.15 mV
       on VSS, above the top's 1% share of design review finding DR-11 on
       VDD; the sum stays under 1.6%
   * - IR maps
     - ``make ir-maps``
     - ``ir_t18d_xfb_VDD.png`` (worst 7.41 mV in ``u_slice2``'s area) and
       ``ir_t18d_xfb_VSS.png`` (worst 6.45 mV at a filler on the south
       edge)
   * - Flat timing across the levels
     - ``make check-flat-timing``
     - fails: setup -1,030.7 ps at SS (69.6 ns in all) and -155.4 ps at FF
       in func, +199.4 and +479.9 ps in shift; hold -37.6 ps at SS and
       -64.2 ps at FF (5.65 ns in all) in both modes. The worst hold paths
       are the slices' own SRAM write data (``u_vstore/g_sram[0]``
       ``wd_in[36]``, as at P11's sign-off); across the boundary
       ``u_slice1/u_out/out_data[191]`` to ``u_merge/merge_data[191]`` reads
       -49.6 ps flat against -24.2 ps at the top's sign-off
   * - Clock skew and insertion delay
     - ``make report-clocks``
     - the top's registers 722.3 to 882.6 ps at SS (160.3 ps of skew) and
       447.6 to 565.7 ps at FF (118.2 ps), its SRAMs 758.9 to 868.5 ps at
       SS; the slices' clock pins 351.2 to 410.6 ps and their registers
       578.7 to 808.6 ps at SS in place; 303.9 ps over all 28,036 sinks at
       SS (T14: 769.4 ps of skew on the top's registers at SS)

Project checks on the routed top T22
------------------------------------

The same checks on run T22 (T18d with flavour swaps) with the slice of P11,
read from T22's sign-off run (``build/signoff/xfb``) and from P11's sign-off
run repeated in the same session (``build/signoff/xfb_slice``). The slice's
own checks were not run again, since P11 is unchanged.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Top (T22)
   * - Floorplan rules
     - ``make check-floorplan-top``
     - 49 of 49 pass
   * - Scan shift through every chain
     - ``make check-scan-top``
     - 20 chains pass, 1,124 s
   * - SLVT share
     - ``make check-slvt``
     - 17.29% of 36,102 logic cells (slice 20.89% of 38,868)
   * - IR drop at clock buffers and gates
     - ``make check-ir-clock``
     - passes: worst 9.45 mV (1.500% of 0.63 V) at
       ``u_slice2/clkbuf_3_2_0_clk_regs``, both levels added, 0 of 9,410
       clock-cell rails over 1.6%
   * - IR maps
     - ``make ir-maps``
     - ``ir_t22_xfb_VDD.png`` (worst 7.65 mV at ``u_stage/place8935``) and
       ``ir_t22_xfb_VSS.png`` (worst 6.46 mV at a filler on the south edge)
   * - Flat timing across the levels
     - ``make check-flat-timing``
     - fails: setup -447.7 ps at SS (44.1 ns in all) and -34.6 ps at FF in
       func, both at ``attr_data[205]``, and -322.9 ps across the boundary
       from ``u_attr_in/bcast_data[57]`` into ``u_slice0``; +199.3 and +479.9
       ps in shift; hold -23.5 ps at SS and -64.2 ps at FF (5.34 ns in all)
       in both modes, the worst at FF inside the slices at their SRAM write
       data, and -34.1 ps across the boundary from
       ``u_slice1/u_out/out_data[191]`` to ``u_merge/merge_data[191]``
   * - Clock skew and insertion delay
     - ``make report-clocks``
     - the same as T18d's, since no clock cell changed: the top's
       registers 722.3 to 882.6 ps at SS (160.3 ps of skew) and 447.6 to
       565.7 ps at FF (118.2 ps)

The flat run reads hold at SS on the attribute inputs (-23.5 ps) where the
top's own sign-off reads +21.2 ps: its port budgets count from the mean
arrival over every level's registers, which the slices' earlier registers
pull down.
