Rewritten stages on the released inputs
=======================================

Release 1.1 rewrites the macro clock branch stage (``cts_macros.tcl``) and
the ECO stage (``eco/eco.tcl``) as plain sequences of steps, and moves the
incremental reroute that the two repair stages shared into
``flow/scripts/reroute.tcl``. It also sets the port loads of the
constraints on signal ports only. These runs show that the rewrite alone
changes no database, and what the constraint change moves.

Method
------

Each rewritten stage was run, at the thread count of the release (4), on
the released input of that stage from run rel-1, and its output was
compared with the released output by ``flow/compare_db.tcl``. The script
reads both databases and compares every instance (master, place,
orientation, placement status) and every net (signal type, connections,
the whole encoding of its wire, special shapes), keyed by name. Each
unchanged script was first run the same way and reproduced the released
output, so the comparison tells the rewrite from the tool.

The comparison was seen to fail on databases that differ:

.. code-block:: text

   rel-1 4_1_cts.odb vs rel-1 4_2_macros.odb          compare: DIFFERENT (1320 objects differ)
   rel-1 5_3_repair.odb vs rel-1 5_4_repair.odb       compare: DIFFERENT (465 objects differ)
   rel-1 eco_1_route.odb vs rel-1 5_4_repair.odb      compare: DIFFERENT (110 objects differ)

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 26 26 14 20

   * - Run
     - Stage, script
     - Released input
     - Time
     - Result
   * - rewrite-1
     - 4_2_macros, ``cts_macros.tcl``
     - ``rtxq/4_1_cts.odb``
     - 43 s
     - SAME, byte-identical database, same clock report
   * - rewrite-2
     - eco_1_patch and eco_1_route, ``eco/eco.tcl``
     - ``rtxq/6_final.odb``, ``rtxq_eco/eco_cone.tcl``
     - 756 s
     - SAME for both, DEF files byte-identical, same reports
   * - rewrite-3
     - 5_3_repair, ``route_repair.tcl``
     - ``rtxq/5_2_route.odb`` and its SPEF
     - 575 s
     - SAME, same report
   * - rewrite-4
     - 5_4_repair, ``route_repair.tcl``
     - ``rtxq/5_3_repair.odb`` and its SPEF
     - 595 s
     - SAME, same report
   * - rewrite-5
     - 5_4_repair of ``rtxq_eco``, ``eco/eco_repair.tcl``
     - ``rtxq_eco/eco_1_route.odb`` and its SPEF
     - 378 s
     - SAME, same report

The line counts went from 527 to 507 (``cts_macros.tcl``), 829 to 801
(``eco/eco.tcl``), 397 to 333 (``route_repair.tcl``) and 254 to 207
(``eco/eco_repair.tcl``), with 128 lines in ``reroute.tcl``. None of the
runs reached the repair stages' branch for a design that needs no repair,
nor their stop on router violations.

Port loads
----------

The constraints set 10 fF on ``[get_ports *]``. On the routed database that
also matched the supply ports ``VDD`` and ``VSS``, which the netlist that
sign-off reads does not have, so the SDC views carried two loads that match
nothing on the netlist. The loads are now set on ``[all_outputs]`` and
``[all_inputs]``, which leave the supply ports out.

Run dev-a built ``rtxq`` from synthesis with only this change (commit
``6349504`` on the released flow) and compared every stage with run rel-1.
The synthesized netlist differs only in the source paths of its attributes,
and the scan chains are the same. From the floorplan to the final database
every database compares SAME, and the repair reports are the same. The
final netlist, the three timing models and the LEF abstract are
byte-identical to rel-1's, and each SDC view differs only by these lines:

.. code-block:: text

   473,474d472
   < set_load -pin_load 0.010000 [get_ports {VSS}]
   < set_load -pin_load 0.010000 [get_ports {VDD}]

The supply loads fed no timing arc in any stage, so the change moves no
figure of ``rtxq``. The
figures of release 1.1 in the README come from run rel-2 and are given
there against those of rel-1.
