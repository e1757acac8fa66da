Project checks on the routed levels (P11, T14, T18d, T22)
=========================================================

These are the project's own checks beside ``signoff``, run on the slice's
final database (P11) and on each routed top with the slice of P11
(``SLICE_STAGE=6_final TOP_STAGE=6_final``), reading the level's sign-off
run. Each has a bad-input target that must fail, and each was seen to fail
there. The slice's checks were not run again after P11, since P11 is
unchanged.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice (P11)
     - Top (T14)
     - Top (T18d)
     - Top (T22)
   * - Floorplan rules (``make check-floorplan-slice``, ``-top``)
     - 32 of 32 pass, 57.9% without fill
     - 49 of 49, own region 53.2%, center 64.8%
     - 49 of 49, own region 55.1% of 32,230 um2, center 67.0%, spine 4.8%
     - 49 of 49
   * - Scan shift through every chain (``make check-scan-slice``, ``-top``)
     - 4 chains of 1,402 to 1,403 flops pass, 113 s
     - 20 chains pass, 728 s
     - 20 chains pass, 778 s
     - 20 chains pass, 1,124 s
   * - Four-state reset check (``make check-xprop``)
     - 7 control outputs known after reset
     - as for the slice
     -
     -
   * - SLVT share (``make check-slvt``)
     - 20.9% (8,118 of 38,868 cells)
     - 17.3% (of 30,585 cells)
     - 15.7% (5,675 of 36,102 logic cells)
     - 17.29% of 36,102 logic cells
   * - IR drop at clock buffers and gates (``make check-ir-clock``)
     - 2.04 mV (0.32%) on VDD and 2.11 mV (0.34%) on VSS
     - fails: 24.05 mV (3.82%) at ``clkbuf_sram_4``, 670 of 9,756 clock-cell
       rails over 1.6%
     - passes: 9.45 mV (1.500% of 0.63 V) at
       ``u_slice2/clkbuf_3_2_0_clk_regs``, 0 of 9,410 rails over 1.6%
     - passes: the same worst, 0 of 9,410 rails over 1.6%
   * - Flat timing across the levels (``make check-flat-timing``)
     - setup -90.7 ps at SS and hold -63.3 ps at FF, equal to sign-off's
     - setup -1,061.1 ps at SS, hold -475.6 ps at SS and -425.2 ps at FF,
       equal to the top's sign-off
     - fails: setup -1,030.7 ps at SS, hold -64.2 ps at FF at the slices'
       SRAM write data
     - fails: setup -447.7 ps at SS, -322.9 ps across the boundary into
       ``u_slice0``, hold -64.2 ps at FF
   * - Clock skew and insertion delay (``make report-clocks``)
     - 254.7 to 430.3 ps at SS (175.6 ps of skew) over 5,610 registers
     - the top's registers 782.3 to 1,551.7 ps at SS (769.4 ps of skew)
     - the top's registers 722.3 to 882.6 ps at SS (160.3 ps of skew) and
       447.6 to 565.7 ps at FF (118.2 ps)
     - the same as T18d's, since no clock cell changed

The SLVT shares leave out taps, fill and decaps. The IR figures come from
``signoff``'s power-virus run at its typical power corner, fed at 0.70 V,
and are given as a share of 0.63 V. ``signoff`` applies no 1.25 factor, so
the limits are taken at the workload's power: 1.2% a level for the rails and
1.6% for both levels together at a clock cell (design review finding DR-11).
The SRAMs' power is the specification's estimate, so the drops are estimates
too. The maps that ``make ir-maps`` drew for each run are in the record "IR
drop under the power virus".

In T18d the top's own drop at the slice pins is 6.59 to 7.41 mV on VDD
(1.05% to 1.18%), above the top's 1% share of DR-11 on VDD, while the sum
stays under 1.6%. The scan check of the top runs 16 chains through the
slices' final netlist, three of 1,856 to 1,857 core-clock flops and one of
83 hclk flops.

The flat timing of T18d and T22 in this table was read before the flat
script's fix. Its port budgets counted from the mean arrival over every
level's registers, which the slices' earlier registers pull down, so T22
read hold at SS on the attribute inputs at -23.5 ps where the top's own
sign-off reads +21.2 ps. The figures after the fix are in the record "Slice
views against flat timing".
