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

=============== ============ ======== ======== ========== ======== === ========== ====================
Run             Stage        WNS (ps) TNS (ps) Hold (ps)  Overflow DRC Area (µm²) Record
=============== ============ ======== ======== ========== ======== === ========== ====================
``base`` trial  placement    +69.7    0        −10.6 FF   −        −   6,839.8    trial_placement.rst
``blocks10/14`` synthesis    −        −        −          −        −   see record sizing.rst
``freeze``      placement    +16.5    0        −10.2 FF   −        −   6,839.4    freeze_placement.rst
``base`` trial  clock tree   −229     −30,775  see record −        −   −          trial_clock_tree.rst
``base`` trial  global route not read not read not read   0        −   −          trial_clock_tree.rst
=============== ============ ======== ======== ========== ======== === ========== ====================

The function checks of ``signoff`` (lock, design, bench, coverage,
mutants) are recorded in signoff_function.rst.
