.. ====================================================================
.. runs.rst
.. Table of runs of mau_cluster
.. ====================================================================

=================
mau_cluster: runs
=================

Every run that decided something is listed below, with the stage it
reached. Slack is at SS unless stated, with ideal clocks before the tree.
A dash means that the figure does not exist at that stage. Each run has a
record in this folder.

=============== ============ ======== ======== ========== ======== === ========== ==========================
Run             Stage        WNS (ps) TNS (ps) Hold (ps)  Overflow DRC Area (µm²) Record
=============== ============ ======== ======== ========== ======== === ========== ==========================
``base`` trial  placement    +69.7    0        −10.6 FF   −        −   6,839.8    trial_placement.rst
``blocks10/14`` synthesis    −        −        −          −        −   see record sizing.rst
``freeze``      placement    +16.5    0        −10.2 FF   −        −   6,839.4    freeze_placement.rst
``base`` trial  clock tree   −229     −30,775  see record −        −   −          trial_clock_tree.rst
``base`` trial  global route not read not read not read   0        −   −          trial_clock_tree.rst
``base``        placement    +57.5    0        −11.8 FF   −        −   6,881.0    first_full_pass.rst
``base``        clock tree   −8.1     −22.1    +8.0       −        −   −          first_full_pass.rst
``base``        global route +0.2     0        +8.2       0        −   24,864 (1) first_full_pass.rst
``base``        detail route −        −        −          −        93  −          first_full_pass.rst
``channels``    global place not read not read not read   −        −   −          channel_regions.rst
``base`` (2)    placement    +43.8    0        −10.5      −        −   23,913 (1) second_full_pass.rst
``base`` (2)    clock tree   −1.9     −1.9     −9.9       −        −   24,211 (1) second_full_pass.rst
``skew3``       clock tree   −2.7     −2.7     −9.4       −        −   −          second_full_pass.rst
``base`` (2)    global route −23.3    −41.5    −4.0       0        −   24,941 (1) second_full_pass.rst
``skew3``       global route −56.0    −198     +3.2       0        −   24,960 (1) second_full_pass.rst
``base`` (2)    detail route −        −        −          −        73  −          second_full_pass.rst
``base_cap``    detail route −        −        −          −        −   −          second_full_pass.rst
``base`` (2)    sign-off     −75.4    −1,185   −18.0 FF   −        0   7,913 (2)  routed_signoff.rst
``base_eco``    ECO, routed  −96.5    −552     −38.1 FF   −        121 −          routed_signoff.rst
``base``        analysis     −75.4    −1,185   −          −        −   −          timing_classes.rst
``base``        views        −75.4    −        −17.7 FF   −        −   −          views.rst
``strips``      global place −        −        −          −        −   −          unit_regions.rst
``regions``     placement    −56.6    −1,421   −9.0       −        −   −          unit_regions.rst
``regions``     clock tree   −21.8    −109     +10.0      −        −   −          unit_regions.rst
``regions2``    placement    −234 (3) −267,354 −          −        −   −          unit_regions.rst
``pass3``       placement    +35.4    0        −11.1      −        −   24,802 (1) third_full_pass.rst
``pass3``       clock tree   −0.2     −0.2     +4.2       −        −   25,095 (1) third_full_pass.rst
``pass3`` (4)   global route +52.1    0        −65.9      0        −   −          third_full_pass.rst
``pass4``       placement    +35.8    0        −11.8      −        −   24,807 (1) fourth_full_pass.rst
``pass4``       clock tree   +0.03    0        −1.01      −        −   −          fourth_full_pass.rst
``pass4`` (5)   global route −240.2   not read not read   0        −   −          fourth_full_pass.rst
``pass4td``     placement    +35.0    0        −11.1      −        −   25,010 (1) fourth_full_pass.rst
``pass4td``     clock tree   +0.07    0        +9.88      −        −   −          fourth_full_pass.rst
``pass4td`` (5) global route −14.1    not read −93.6 FF   0        −   −          fourth_full_pass.rst
``pass5``       clock tree   +0.58    0        +7.63      −        −   −          fourth_full_pass.rst
``pass5`` (5)   global route +21.4    0        −53.7 FF   0        −   −          fourth_full_pass.rst
``base`` (6)    placement    +35.04   0        −11.13     −        −   25,010 (1) clean_checkout_signoff.rst
``base`` (6)    clock tree   +0.58    0        +7.63      −        −   25,301 (1) clean_checkout_signoff.rst
``base`` (6)    global route +1.92    0        −52.9 FF   0        −   25,942 (1) clean_checkout_signoff.rst
``base`` (6)    detail route −        −        −          −        0   −          clean_checkout_signoff.rst
``base`` (6)    sign-off     −16.65   −34.9    −47.7 FF   −        (7) −          clean_checkout_signoff.rst
``base_eco``    ECO, stopped −        −        −          −        −   −          clean_checkout_signoff.rst
``scangate``    placement    +35.14   0        −11.72     −        −   25,031 (1) scan_order.rst
``scangate``    clock tree   −7.01    not read +9.98      −        −   25,323 (1) scan_order.rst
``scangate``    global route +7.83    0        −46.6 (5)  0        −   −          scan_order.rst
``base_eco``    repair (8)   +15.53   0        +3.10      −        −   −          eco_rebuild.rst
``base_eco``    routing (8)  −        −        −          −        (8) −          eco_rebuild.rst
``base`` (9)    clock tree   +0.58    0        +7.63      −        −   −          release_run.rst
``base`` (9)    global route +1.92    0        −52.9 FF   0        −   −          release_run.rst
``base`` (9)    detail route −        −        −          −        0   −          release_run.rst
``base_supply`` sign-off     −16.65   −34.9    −47.7 FF   −        0   8,914.3    supply_signoff.rst
``split`` (10)  clock tree   −0.65    −        +9.92      −        −   −          port_branches.rst
``split`` (10)  global route −10.49   −17.0    −49.69 FF  0        −   −          port_branches.rst
``base_eco``    ECO, routed  +2.62    0        −10.07 FF  −        0   −          eco_full_route.rst
``base_eco``    sign-off     +2.6     0        −10.1 FF   −        0   9,049.7    eco_full_route.rst
``base_eco2``   ECO (11)     −        −        −          −        −   −          eco_full_route.rst
``base_eco2r``  ECO, stopped −        −        −          −        −   −          eco_full_route.rst
``base`` (12)   global route −10.49   −17.0    −49.69 FF  0        −   −          split_tree_signoff.rst
``base`` (12)   detail route −        −        −          −        0   −          split_tree_signoff.rst
``base`` (12)   sign-off     −33.69   −663.1   −30.5 FF   −        0   9,089      split_tree_signoff.rst
``base_eco``    ECO (12)     −87.02   −1,121   −34.88     −        0   −          split_tree_signoff.rst
``base_eco2``   ECO (12)     −12.19   −12.19   +2.81      −        0   −          split_tree_signoff.rst
``base`` (13)   global route −10.49   −17.0    −49.69 FF  0        −   −          port_reference_signoff.rst
``base`` (13)   detail route −        −        −          −        0   −          port_reference_signoff.rst
``base_eco``    ECO (13)     −70.82   −808.9   −35.54     −        0   −          port_reference_signoff.rst
``base_eco2``   ECO (13)     +9.34    0        −3.53      −        0   −          port_reference_signoff.rst
``base_eco2``   sign-off     +9.34    0        −2.84 FF   −        0   9,180      port_reference_signoff.rst
``base`` (14)   clock tree   +0.58    0        +8.36      −        −   −          m6_capacity_signoff.rst
``base`` (14)   global route −3.85    −10.6    −9.64 FF   0        −   25,897 (1) m6_capacity_signoff.rst
``base`` (14)   detail route −32.62   −1,009   −4.68      −        0   −          m6_capacity_signoff.rst
``base_eco``    ECO (14)     −35.79   −154.6   −5.38      −        0   −          m6_capacity_signoff.rst
``base_eco2``   ECO (14)     +9.87    0        +6.01      −        0   −          m6_capacity_signoff.rst
``base_eco2``   sign-off     +9.87    0        +6.56 FF   −        0   8,939      m6_capacity_signoff.rst
``base_eco``    ECO (15)     +3.42    0        −1.83      −        0   −          m6_capacity_signoff.rst
``base_eco2``   ECO (15)     +7.54    0        −6.00      −        0   −          m6_capacity_signoff.rst
``base_eco2``   sign-off     +7.54    0        −6.07 FF   −        0   8,953      m6_capacity_signoff.rst
``base_eco2``   ECO (16)     +21.36   0        +5.99      −        0   −          m6_capacity_signoff.rst
``base_eco2``   sign-off     +21.36   0        +7.09 FF   −        0   8,953      m6_capacity_signoff.rst
``base`` (17)   clock tree   +0.58    0        +8.36      −        −   −          release_make_signoff.rst
``base`` (17)   global route −3.85    −10.6    −9.64 FF   0        −   −          release_make_signoff.rst
``base`` (17)   detail route −32.62   −1,009   −4.68      −        0   −          release_make_signoff.rst
``base_eco``    ECO (17)     +3.42    0        −1.83      −        0   −          release_make_signoff.rst
``base_eco2``   ECO (17)     +21.36   0        +5.99      −        0   −          release_make_signoff.rst
``base_eco2``   sign-off     +21.36   0        +7.09 FF   −        0   8,953      release_make_signoff.rst
``base`` (18)   clock tree   −10.79   −189     +2.72      −        −   −          core_reset_drop.rst
``base`` (18)   global route −27.26   −237     −18.56     0        −   −          core_reset_drop.rst
``base`` (18)   detail route −55.10   −2,071   −20.06     −        0   −          core_reset_drop.rst
``base_eco``    ECO (18)     −6.22    −6.2     +1.47      −        0   −          core_reset_drop.rst
``base_eco2``   ECO (18)     +2.47    0        +9.64      −        0   −          core_reset_drop.rst
``base_eco2``   sign-off     +4.38    0        +8.62 FF   −        0   9,106      core_reset_drop.rst
``base`` (19)   clock tree   +1.17    0        +6.80      −        −   −          core_reset_wait.rst
``base`` (19)   global route −19.35   −138     −7.38      0        −   −          core_reset_wait.rst
``base`` (19)   detail route −33.62   −494     −11.44     −        0   −          core_reset_wait.rst
``base_eco``    ECO (19)     −19.68   −37.1    −8.87      −        0   −          core_reset_wait.rst
``base_eco2``   ECO (19)     −1.76    −1.8     +2.87      −        0   −          core_reset_wait.rst
``base_eco2``   sign-off     −1.76    −1.8     +2.87 FF   −        0   9,032      core_reset_wait.rst
``base_eco3``   ECO (20)     +12.21   0        +6.20      −        0   −          core_reset_wait.rst
``base_eco3``   sign-off     +12.21   0        +6.21 FF   −        0   9,055      core_reset_wait.rst
``base`` (21)   detail route −33.62   −494     −11.44     −        0   −          port_leaf_signoff.rst
``base_eco``    ECO (21)     −19.68   −37.1    −8.87      −        0   −          port_leaf_signoff.rst
``base_eco2``   ECO (21)     +0.22    0        +2.52      −        0   −          port_leaf_signoff.rst
``base_eco3``   ECO (21)     +5.77    0        +5.21      −        0   −          port_leaf_signoff.rst
``base_eco3``   sign-off     +5.77    0        +5.21 FF   −        0   9,059      port_leaf_signoff.rst
=============== ============ ======== ======== ========== ======== === ========== ==========================

(1) Cells and macros, as the flow reports it. (2) Cell area as
``signoff`` records it; its TNS is the sum over the 47 missing endpoints. The detailed route of
``base`` had 93 violations left when it stopped progressing in its
twelfth iteration (section 5 of its record).

(2) The second full pass, with the channel mouths kept free; its
floorplan and placement were made as variant ``mouths`` and its clock
tree copied into ``base``. Its detailed route had 73 violations after
iteration 9 and stopped progressing in iteration 10; the capped route
``base_cap`` had not ended when the record was written. The slack at
the end of global routing is the step's final figure, after the
incremental route that follows the repair.

The function checks of ``signoff`` (lock, design, bench, coverage,
mutants) are recorded in signoff_function.rst.

(3) Stopped during the repair after placement, after 630 passes; its TNS
is the endpoint sum at that pass.

(4) First attempt of the step, stopped during its hold repair (setup
figure at the end of the setup repair; hold when stopped).

(5) Stopped during the repair after global routing: ``pass4`` in its
setup repair, ``pass4td`` and ``pass5`` in their hold repair (setup at the
end of the setup repair, hold when stopped).

(6) The rebuild of the current RTL by ``make signoff`` in a clean
checkout. Global-route slack is at the end of the step, after the hold
repair stopped at its cap.

(7) The drc check of that run had not ended when the table was written.

(8) The ECO stage on the routed layout of the rebuild, three attempts.
The repair's figures are on placement estimates for the changed nets
and extracted parasitics for the rest; its detailed routing stopped
with DRT-1231 in every third iteration and wrote no database.

(9) The second ``make signoff`` from a clean checkout (commit 13704cd,
brought to 70adca0 during the run).

The rows of ``pass3`` are of a die sized from the new area
(325.08 × 162.54 µm), over the outline fixed at freeze; the floorplan has
kept the frozen outline since.

(10) The clock tree of commit 82ae00b (``PORT_BALANCE_SPLIT = 1``) on
the rebuild's placement, in a clone; not routed in detail.

(11) The second ECO round's whole route in the session of its edits,
stopped at 1,786 violations after 64 iterations.

(12) The split clock tree rebuilt from a clean clone (commit 20d84fe,
and de70b11 in the third ``make signoff``); the ECO rows are the final
reports of that invocation's rounds.

(13) ``make signoff`` as one invocation in a clean clone of commit
1a58625 (the ECO reads the SDC after the routed parasitics); the flow
rows repeat those of (12) to the last digit. The ECO rows are the final
reports of its rounds; the sign-off row is its ``signoff run --record``.

(14) ``make signoff`` in a clean clone of commit 4afa315 (M6 keeps all
its free tracks in global routing; the clk_core scan-chain ends join the
tree's port-register balance), its build folder seeded with the
placement of (13), which a second clone rebuilt from nothing to the
same checksums. The detail-route row is the flow's final report on the
extracted layout; the ECO rows are the final reports of its rounds; the
sign-off row is its ``signoff run --record`` (failed on 5 slew pins of
one net and on the stale views and pending rows).

(15) ``make signoff`` in a clean clone of commit 7cc40e7 (the ECO's whole
route takes a new global route of every net), its build folder seeded
with the routed flow of (14); the ECO rows are the final reports of its
rounds, the sign-off row its ``signoff run --record`` (failed on hold
at FF and on the stale views).

(16) The second ECO round of commit 55e8f70 (guides kept) on the first
round of (15), in a clean clone; the sign-off row is ``signoff run
--record`` in a clean clone of commit 33dc6c4 (this layout's views
committed, pending list empty) on that build folder: SIGNOFF PASS, 28
checks passed, the judged run.

(17) ``make signoff`` as one invocation from an empty build folder in a
clean clone of commit f13baf3, alone on the machine at eight threads
(3 h 39 min). Its databases carry the checksums of (14) through the
clock tree, each later step's log equals that of (14), (15) and (16)
line for line, and its ``signoff run --record`` gives the figures of
(16): SIGNOFF PASS, 28 checks passed, the release run.

(18) The RTL that drops a register access in flight at a core reset
(commit 4cca364): the flow in a clean clone from an empty build folder,
the two ECO rounds of ``make signoff``'s recipe at commits 35a384a and
966358a (the second with ``ECO_CLOCK_CLONE``) in a second clone seeded
with that flow, and ``signoff run --record`` on the second round:
SIGNOFF PASS, 28 checks passed, the judged run.

(19) The RTL whose busy stays high through a core reset (commit
e6454d3): ``make signoff`` as one invocation from an empty build folder
in a clean clone, at eight threads (3 h 47 min). Its ``signoff run
--record`` gave SIGNOFF FAIL (25 passed; slack on one endpoint,
gatesim on that commit's bench, rebuilt against the previous views).

(20) A third, timing-only ECO round on the routed ``base_eco2`` of (19),
run as ``make eco`` in the same clone after the invocation (whole
route, kept guides, 30 ps setup margin); the sign-off row is ``signoff
run`` without ``--record``: SIGNOFF PASS, 29 checks passed. Not part of
``make signoff``.

(21) ``make signoff`` as one invocation from an empty build folder in a
clean clone of commit d61dddb (the second ECO round moves a late port
leaf below its copied branch; a third, timing-only round; views of the
trial rounds committed), at eight threads. The flow and the first round
repeat (19) line for line in their logs; the second and third rounds
repeat the trial rounds of the run record. Its ``signoff run --record``
is the judged run.
