Top run 10: first recorded sign-off of the pusch base, pins moved
==================================================================

The release's base (the top with the revision field and 341 spare cells)
was built at commit 0af26f4 on the development build folder, where every
check of ``make release`` passed, and signed off whole with ``signoff run
signoff/pusch.toml -j 4 --record`` in a checkout of that commit, after the
partitions' runs at the same commit had passed. It failed on one item of
the project's hand-off faults:

.. code-block:: text

   ERROR faults       1 of 2 items passed, 22 s
           error south_pins_swapped: the command fails without the fault: Floorplan check failed: pins
   SIGNOFF FAIL pusch (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, record

The fault's command, the floorplan check against the frozen table
``flow/pins.tsv``, failed on the unchanged layout:

.. code-block:: text

   FAIL pins: scan_out[1] moved on the north edge from (132.252, 265.902) um to (132.732, 265.902) um
   FAIL pins: axil_rst_n moved on the north edge from (134.172, 265.902) um to (158.172, 265.902) um
   FAIL pins: 105 more differences

The release and the two-lane tops placed their pins with the pin placer and
matched the frozen table only because their netlist had not changed; the
speed grade already placed its pins from the table. The revision field's
tie cells changed the netlist, and the placer moved 125 north pins. No
check of the build compared the routed top's pins with the table:
``check-floorplan-pins`` runs on the placed partition in CI, and
``check-floorplan-pins-routed`` was not part of ``make checks``.

Fix: every top now takes its pins from its frozen table
(``flow/pusch/settings.tcl`` and ``settings_l2.tcl``), and ``make checks``
runs ``check-floorplan-pins-routed`` on both levels, the changed tops
included. The run's other 29 checks passed (setup +39.7 ps at SS, hold
+6.3 ps at FF, 155.4 mW, 1.49% drop); its figures went into the record of
its checkout, not into the project's, and the next base run replaces them.

The two-lane base's first recorded run at the same commit was ended by
the machine running out of memory (exit 137), while the project's three
development builds ran beside three top runs; it was started again and
stopped when this fault was found, since its pins had moved too.
