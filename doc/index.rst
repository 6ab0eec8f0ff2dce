Abancay-DPD documents
=====================

Abancay-DPD is the PAM4 transmit predistorter of one lane of an 800G optical
DSP, on ASAP7 at 1.107 GHz. Its documents are:

- `Interface specification <interface.html>`_, the ports, registers and
  timing seen from outside, which the testbench and the model follow.
- `Plan <plan.html>`_, the levels, pipeline, floorplan, clock tree, budgets,
  power grid and scan.
- `Design review <design_review.html>`_, the faults found in the plan, their
  fixes and the tests that cover them.
- `Integration notes <integration.html>`_, the hand-off views and what the
  chip must provide.
- `Test scripts <test_scripts.html>`_, the scan shift and four-state
  simulations, flat timing and the tile-to-tile alignment check.
- `Power recovery plan <power_recovery.html>`_, where the tile's power goes,
  how release 1.2 takes some of it back by swapping cells, and how release
  1.3 implements the tile again for power.
- `Release 1.0 <release.html>`_, `Release 1.1 <release_1_1.html>`_,
  `Release 1.2 <release_1_2.html>`_, `Release 1.3 <release_1_3.html>`_ and
  `Release 1.4 <release_1_4.html>`_, what each release holds, how to rebuild
  it and its results.

Measured results, with the run that gave each, are kept in the README and in
the run table under ``runs/``.
