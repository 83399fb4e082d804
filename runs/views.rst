.. ====================================================================
.. views.rst
.. Run record: hand-off views written and read back
.. ====================================================================

===========================================================================
Run record: hand-off views written and read back
===========================================================================

1. Run
======

The hand-off views were written again from the routed database of the
judged variant (``base/6_final.odb``, run record "Whole sign-off of the routed
layout") and read back by the tools that a stage owner runs. The flow was
not rerun. ``make views`` asks ORFS for ``finish`` first, which can
rebuild the whole flow, so the views were made by the target that runs
the same steps on the database as it stands:

.. code-block:: text

   make views-only NUM_CORES=2      15 min 3 s, six sessions (abstract, SS, TT, FF, func, shift)
   make check-views NUM_CORES=2     8 min 7 s
   make selftest-views NUM_CORES=2  1 min 18 s
   make compare-model NUM_CORES=2   2 min 42 s (SS and FF), and once more with COMPARE_CORNERS=TT

The views are in ``build/views`` and the reports of the checks in
``build/h_views``.

2. Faults found in the views
============================

The first read-back found three faults in what ``flow/views.tcl`` wrote,
and the script now mends them.

The Liberty cell had an area of 24,420.645 µm², the sum of its instances,
against the 52,488 µm² of its LEF and GDS outline. It also declared VDD
and VSS as data inputs, so OpenSTA found two model pins that the netlist
does not have. The script now puts the die area in the cell and writes
VDD and VSS as pg pins with a voltage map at each corner's voltage.

The SDC of each mode was written in a session without parasitics and with
the SS libraries only. Its input and output delays refer to the register
nearest the mean clock arrival, and that choice fell on
``g_block[0].u_block.act3`` (from clock arrivals without wires). Read
back at TT, the worst setup path (``w_key[1]`` to its P1 register, as in
sign-off) came out 33 ps short of sign-off's figure, and at FF the worst
setup slack was 38 ps short. The SDC steps now run after the corner
steps and read all three corners' libraries and SPEFs, so that the
register named (``g_block[8].u_block.read_word[113]``) is nearest the mean
at every corner. The worst slack read back from the views, before and
after, is listed below in ps against the whole sign-off run of the same
layout.

====== ====== ============ ============ ============ ============ ============ ============
Mode   Corner Setup before Setup after  Sign-off     Hold before  Hold after   Sign-off
====== ====== ============ ============ ============ ============ ============ ============
func   SS     −75.4        −75.4        −75.4        −8.4         −8.4         −8.4
func   TT     +66.4        +99.3        +99.7        −6.1         −7.9         −8.3
func   FF     +108.2       +145.2       +146.3       −12.3        −17.7        −18.0
shift  SS     +722.7       +722.7       +618.3       +6.0         +6.0         −8.4
shift  TT     +779.5       +779.5       +707.5       −2.7         −2.7         −8.3
shift  FF     +811.6       +811.6       +755.4       −21.0        −12.3        −18.0
====== ====== ============ ============ ============ ============ ============ ============

At TT and FF the views now come within 0.4 and 1.1 ps of sign-off, whose
sessions pick the register for each corner alone. The shift mode differs
for another reason: with ``scan_en`` held at 1, OpenSTA passes no clock
edge through a clock gate whose test enable is 1, so the registers behind
the gates are untimed in its shift analysis, while sign-off times them.
Reading ``constraints/mau_cluster.shift.sdc`` itself on the same
netlist and SPEF, in a session run by hand, gave the same +722.7 ps and
+6.0 ps at SS, so the shift view is true to the project's SDC. The integration notes tell the stage owner so.

The work copy of the functional SDC without ``set_driving_cell``, from
which the models are written, now goes to the flow's objects folder, so
that the views folder holds the views alone.

3. Read-back
============

``make check-views`` passed on every step. KLayout, OpenROAD and OpenSTA
(inside OpenROAD) printed:

.. code-block:: text

   outline (0.000, 0.000) to (324.000, 162.000) um, LEF SIZE 324.000 BY 162.000 um
   VIEW CHECK PASS: gds: mau_cluster 324 x 162 um, no shape on M8, M9, V7, V8, V9, Pad
   LEF SIZE 324.000 BY 162.000 um, 543 signal pins
   VSS on M7 at the north edge: 161 ports
   VDD on M7 at the south edge: 162 ports
   VIEW CHECK PASS: layout: LEF and netlist agree on 543 pins, 61738 instances linked
   func at SS: worst setup slack -75.4 ps, hold -8.4 ps, .../checks_func_SS.rpt
   VIEW CHECK PASS: SS: Liberty, netlist, SPEF and the func SDC read without a warning
   ...
   shift at FF: worst setup slack 811.6 ps, hold -12.3 ps, .../checks_shift_FF.rpt
   VIEW CHECK PASS: FF: Liberty, netlist, SPEF and the shift SDC read without a warning

Each read fails on the first warning or error that it prints, and the
corner step also holds the model's pins to the netlist's ports and asks
for a setup arc at every data input and a clock-to-output arc at every
output. ``make selftest-views`` saw each check fail on its bad view
under ``tests/cases``:

.. code-block:: text

   gds_m8.log:        VIEW CHECK FAIL: gds: 1 shapes on M8
   lef_cut.log:       VIEW CHECK FAIL: layout: LEF: ODB-0292
   sdc_unmatched.log: VIEW CHECK FAIL: SS: func SDC: [WARNING STA-0366] port 'w_keys*' not found.

4. Timing model against the layout
==================================

``scripts/compare_model.tcl`` times both sides with the same plain
constraints, one side and one corner a session: the routed netlist with
its SPEF, and the Liberty model as the one instance of a wrapper whose
ports carry the block's names. The ports sit at the clock edge with no
driver, a 5 fF load on the outputs, and no derate or uncertainty, because
the model is written without derates and its checks carry no
uncertainty. An input's setup figure is the period less its setup slack,
its hold figure the negated hold slack, and an output's late and early
figures its latest and earliest arrival. The insertion delays are those
of ``report_clock_latency``, including the model's internal latency.

The tolerance is 5 ps. That is about 1% of the longest arc (the east
clock-to-output at SS, about 660 ps) and a ninth of the 45.5 ps band
within which sign-off holds the port registers to the mean clock arrival,
so an error below it is small against the margins that the stage keeps
at a port. Each row below gives the worst port of the
group on each side, and the largest difference over the group's ports.

================================== ====== ====== ====== ===== ===== ===========
Figure (ps)                        Corner Model  Flat   Diff  Ports Verdict
================================== ====== ====== ====== ===== ===== ===========
``w_*`` setup                      SS     −92.9  −92.9  0.0   105   agrees
``w_*`` hold                       SS     241.1  241.1  0.0   105   agrees
``rst_core_n`` setup               SS     −289.0 −289.0 0.0   1     agrees
``e_*`` clock to output, late      SS     662.2  663.1  4.1   302   agrees
``e_*`` clock to output, early     SS     651.0  637.9  17.7  302   differs
``cfg_*`` input setup              SS     92.6   92.6   0.0   50    agrees
``cfg_*`` input hold               SS     71.7   71.7   0.0   50    agrees
``rst_cfg_n`` setup                SS     −33.0  −33.0  0.0   1     agrees
``cfg_*`` output, late             SS     281.2  281.5  1.0   33    agrees
``cfg_*`` output, early            SS     276.6  267.4  10.7  33    differs
``clk_core`` insertion, earliest   SS     247.4  247.4  0.0         agrees
``clk_core`` insertion, latest     SS     491.1  491.1  0.0         agrees
``clk_cfg`` insertion, earliest    SS     104.4  104.4  0.0         agrees
``clk_cfg`` insertion, latest      SS     124.3  124.3  0.0         agrees
``w_*`` setup                      FF     −113.9 −113.9 0.0   105   agrees
``w_*`` hold                       FF     200.6  200.6  0.0   105   agrees
``rst_core_n`` setup               FF     −213.5 −213.5 0.0   1     agrees
``e_*`` clock to output, late      FF     371.3  371.9  5.3   302   1 port over
``e_*`` clock to output, early     FF     366.6  359.3  9.4   302   differs
``cfg_*`` input setup              FF     37.9   37.9   0.0   50    agrees
``cfg_*`` input hold               FF     55.4   55.4   0.0   50    agrees
``rst_cfg_n`` setup                FF     −34.0  −34.0  0.0   1     agrees
``cfg_*`` output, late             FF     152.1  152.4  0.9   33    agrees
``cfg_*`` output, early            FF     152.0  147.8  4.8   33    agrees
``clk_core`` insertion, earliest   FF     165.9  165.9  0.0         agrees
``clk_core`` insertion, latest     FF     347.8  347.8  0.0         agrees
``clk_cfg`` insertion, earliest    FF     71.0   71.0   0.0         agrees
``clk_cfg`` insertion, latest      FF     79.9   79.9   0.0         agrees
================================== ====== ====== ====== ===== ===== ===========

The script ends with ``MODEL COMPARE FAIL: 4 rows beyond 5.0 ps``. The
same run at TT gave the same pattern (late outputs within 4.5 ps, early
outputs up to 12.6 ps off, everything else exact).

Every input arc and both clocks' insertion delays agree exactly, because
``write_timing_model`` takes them from the same timer with the same ideal
input edge. The outputs do not, for two reasons. The model keeps one
clock-to-output delay per arc, the latest, and the stage's timer uses it
for hold too, so the early figures are up to 17.7 ps (SS) and 9.4 ps (FF)
later in the model than in the layout. That is optimistic for hold at the
stage. The late figures are up to 4.1 ps (SS) and 5.3 ps (FF) early in
the model, because its load table adds the stage's load to the driver
without the block's own wire between the driver and the pin. That is
optimistic for setup at the stage, and one port at FF
(``e_action_data[97]``, 5.3 ps) exceeds the tolerance. Neither can be mended
in the views without editing the model's tables, so the integration notes
give both as margins that the stage keeps at ``e_*`` and the ``cfg_*``
outputs, beside the derate and uncertainty that the model leaves out.

5. Committed views and sign-off
===============================

``signoff help project`` offers a check of committed views:

.. code-block:: text

   ## rebuilt
   Committed views equal the ones just built; Liberty figures may differ by 1% or 0.5 ps.

       [[rebuilt]]
       committed = "lef/*.lef"
       built = "build/lef/*.lef"

It compares each committed file that an entry names with the file of the
same name just built, and passes Liberty figures that differ by at most 1%
or 0.5 ps. The project commits no view, so the configuration has no such
entry, and the check stays not applicable.

6. Not checked
==============

- The model has no shift-mode view, and ``scan_en`` has no arc in it.
  The scan ports were not compared.
- The three SPEFs are equal, because the kit ships one set of extraction
  rules. The comparison at FF therefore uses the same RC as at SS.
- The models carry no on-chip variation. How far the stage's own derate
  on the model's arcs comes from the flat timing with OCV was not
  measured.
- The SDC steps read the macro's single timing view for all three
  corners, and OpenSTA warned that the library already exists (STA-1140)
  for TT and FF. The macros' clock pins are left out of the mean arrival,
  so the register chosen does not depend on it.
- The views are those of ``base``, before the closure runs. They have not
  been written from ``base_eco``, which is not clean.
