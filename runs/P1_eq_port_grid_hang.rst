P1: partition power grid that never finished
============================================

The first trial of ``eq_port`` (commit 49d013c RTL, first hook scripts) stopped in the power
grid step. The step printed its last line and then ran for 40 minutes on one core, growing to
41 GB, until it was ended:

.. code-block:: text

   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (128.2920 um, 0.0010 um) for VSS
   [INFO PDN-0001] Inserting grid: core
   Command terminated by signal 15
   Elapsed time: 40:47.27[h:]min:sec. CPU time: user 2397.30 sys 49.43 (99%). Peak memory: 41121900KB.

The same grid script, loaded into a session of its own on the floorplan database and followed by
one ``pdngen``, finished in under a second. The flow's own step sources the hook and then calls
``pdngen`` itself, and the project's hook ended with a ``pdngen`` of its own, so the grid was built twice,
and the second build on top of the first never ended. The fix was to end the hook after the grid
definitions and leave the build to the flow step. Run P2 then built the grid in 13 seconds.

The 19 PDN-0195 warnings stayed: they remove M2 to M5 via stacks on the VSS rail along the bottom
edge of the die, where the rail is cut by the outline. They are listed as open until the grid
check of the routed partition is read.
