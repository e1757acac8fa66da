Slice views against flat timing (T22 with P11)
==============================================

Flat timing of T22 with four copies of P11 (``make check-flat-timing``) read
-322.9 ps of setup at SS from ``u_attr_in/bcast_data[57]`` into ``u_slice0``
and -34.1 ps of hold at FF from ``u_slice1/u_out/out_data[191]`` into the
merge, where the top's sign-off with P11's views read -97.2 ps and -8.9 ps
for the same pins. Each boundary path was timed twice in sta on the sign-off
netlists and parasitics, flat and as the top alone with the slice's views.
The top-alone session gave the sign-off's own slacks to 0.1 ps (-97.2, -8.9
and -548.3 ps at ``attr_data[205]``), so the two sides differ only by the
views. The flat figures are right, and P11's views hid misses at the slice
pins.

Causes
------

``write_timing_model`` had written four faults into the views:

* Each input check is one number, measured at the ideal edge of an undriven
  port. The top drives ``u_slice0/in_data[57]`` from ``place10602`` (141 fF)
  with a slew of 1,417 ps at the pin, and the slice's input buffer
  ``input572`` then takes 235 ps where the view assumed about 25.
* The checks are measured without derates, which the command moves aside
  while it runs, so the 5% on the clock and data paths inside the slice was
  lost (24 ps at SS on ``in_data[57]``).
* The views' constraints loaded every output with 4 fF, and that load
  stayed in each clock-to-output arc on top of the table's own load term
  (31 to 37 ps at SS and 15 ps at FF).
* Each output has one clock-to-output arc, from its longest path, and the
  top reads that arc for hold too. The shortest path is up to 21 ps faster
  at FF and 37 ps at SS.

A fifth fault was in the flat script. ``at_mean_arrival`` in the top's SDC
averaged every register of the flat netlist, the slices' and the SRAMs'
included, while the top's sign-off averages the top's own registers. The
port budgets therefore counted from a point 100 ps earlier at SS, so flat
timing read -447.7 ps at ``attr_data[205]`` where sign-off reads -548.3 ps,
and failed hold on attribute inputs that sign-off meets.

Fix
---

The views' constraints (``constraints/xfb_slice_views.sdc``, and
``constraints/xfb_views.sdc`` for the top's own views) now hold the clocks
and the derates only. ``flow/scripts/write_views.tcl`` writes the model as
before, then measures every input check again from the port's slack, with
the derates, at input slews of 5 to 1,280 ps, and writes them as tables of
the constrained pin's slew. Each clock-to-output arc gets a second arc,
faster by the measured difference between the longest and shortest path,
with a ``when`` on the clock pin because the Liberty reader keeps only one
of two arcs with the same pins and role. Input pins get the kit's 320 ps
slew limit. With the derates removed and at the ideal edge, the measured
checks equal the model's to 0.0 ps on all 2,496 (a session in the build
folder, not a make target).

``scripts/flat_timing.tcl`` now shows the SDC only the level's own registers
while it is read, as sign-off does, so the top alone counts its budgets
from ``u_stage/bypass_data[127]`` at SS, the register that sign-off names.
``make check-flat-timing-bad`` still fails each of its 5 bad inputs.

Boundary paths
--------------

Each part of the two paths in ps, func mode. The clocks are the arrivals at
the register's clock pin, or at the slice's clock pin where the path starts
or ends in a view. Setup at SS from ``bcast_data[57]`` into
``u_slice0/in_data[57]``:

============================================  ============  ============  ============
Part                                          Flat          P11 views     New views
============================================  ============  ============  ============
Launch clock at ``u_attr_in/bcast_data[57]``  899.6         899.6         899.6
Top's cells and wire to the pin               639.2         639.2         639.2
Capture clock at the slice's clock pin        1,353.9       1,352.9       1,352.9
Check at the slice pin                        +122.1        -104.6        +128.5
Uncertainty, reconvergence                    -30.0, +14.1  -30.0, +14.1  -30.0, +14.1
Slack                                         -322.9        -97.2         -330.2
============================================  ============  ============  ============

Hold at FF from ``u_slice1/out_data[191]`` into ``u_merge/merge_data[191]``:

============================================  =================  =================  =================
Part                                          Flat               P11 views          New views
============================================  =================  =================  =================
Launch clock at the slice's clock pin         232.7              226.8              226.8
Clock to output inside the slice              228.8              260.1              234.5
Top's cells and wire to the register          87.6               87.4               87.4
Capture clock at ``u_merge/merge_data[191]``  587.9              587.9              587.9
Uncertainty, reconvergence, hold              +8.0, -18.2, +5.4  +8.0, -18.2, +5.4  +8.0, -18.2, +5.4
Slack                                         -34.1              -8.9               -34.5
============================================  =================  =================  =================

Over the 48 worst boundary paths (six in each direction and check at each
corner) the new views read from 7.5 ps below to 5.4 ps above flat timing,
against 35.6 ps below to 229.3 ps above with P11's. For example,
``bcast_data[57]`` into ``u_slice1`` reads -218.9 ps flat, -8.1 ps with
P11's views and -222.3 ps with the new ones. The rest was not traced.

Figures after the fix
---------------------

The top's sign-off timing with the new views (``signoff run signoff/xfb.toml
--only timing``, run ``xfb.views`` in the build folder, T22's database)
reads its worst hold at the path above:

::

   fail hold/func/FF: -0.034547 ns (at least 0), u_slice1/out_data[191] to u_merge/merge_data[191]$_DFF_P_/D; 91 of 15295 endpoints miss

=========================  ================================  ====================  ====================  ============
Run                        Setup SS                          Hold SS               Hold FF               Slew pins SS
=========================  ================================  ====================  ====================  ============
T22 sign-off, P11's views  -548.3 (259 endpoints, 11.97 ns)  +21.2                 -11.8 (8 endpoints)   305
T22 sign-off, new views    -548.3 (312 endpoints, 15.08 ns)  -10.3 (11 endpoints)  -34.5 (91 endpoints)  384
Flat, before the fix       -447.7                            -23.5                 -64.2                 not read
Flat, after the fix        -548.3                            -7.0                  -64.2                 not read
=========================  ================================  ====================  ====================  ============

Flat timing after the fix, in ps:

========  =========  =========  ========  ========
Mode      Setup WNS  Setup TNS  Hold WNS  Hold TNS
========  =========  =========  ========  ========
func SS   -548.3     -46,242.3  -7.0      -34.0
func FF   -87.7      -172.9     -64.2     -3,325.5
shift SS  +199.3     0.0        -7.0      -34.0
shift FF  +479.9     0.0        -64.2     -3,325.5
========  =========  =========  ========  ========

Flat timing still fails. Its worst setup is the top's own attribute input
path, its worst hold at FF is inside the slices at the SRAM write data (as
at P11's sign-off), and the boundary misses are now also in the top's
sign-off, where the top's flow can repair them.

Not done
--------

The top was not implemented again on the new views, and P11's views in the
flow results were not replaced, so the recorded T22 sign-off still reads the
old ones. The early views from placement (``make -f flow/flow.mk
abstract-slice``) come from the stock flow's abstract step, whose
constraints still drive the inputs and load the outputs. The top's own
views were written with the new script at SS only, as a test. The views
have no mode of their own, so scan enable is free in them in both modes, and
they still see the clock pin with an ideal edge, where the top's tree gives
it 13 to 43 ps of slew.
