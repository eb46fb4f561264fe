r12: hand-off models without clock uncertainty, and layout stages by content
============================================================================

Release 1.4's Liberty models were timed from the 140 MHz functional chip SDC with
its clock uncertainty, so the minimum periods that they give ``clk`` and
``apb_clk`` held the block's 0.215 and 0.6 ns of setup uncertainty, which a chip
adds again with its own. The layout flow's make redid a stage when one of its
files was newer than its result, so a fresh checkout beside a kept build redid
the whole layout, and an edited hook script redid nothing until the later
stages were deleted by hand. The sign-off step's time line of ``make signoff``
went to ``build/signoff_run.out``.

Base revision 4 was rebuilt in one build folder, from synthesis to the timing
ECO, at 8 threads for the layout, and each change was tried on it. No sign-off run
was made, so no timing figure below is sign-off's.

Liberty models
--------------

``flow/views.tcl`` now drops every ``set_clock_uncertainty`` line, setup and
hold, from the SDC that it times the model with, and stops when there is none to
drop. The 5% derates stay. ``make handoff-views`` then gave the same LEF, chip
SDCs and chain note as the committed ones, byte for byte, and Liberty files
that differ only in the minimum periods:

.. list-table:: Minimum period in the Liberty models (ns)
   :header-rows: 1

   * - Corner
     - ``clk`` before
     - ``clk`` after
     - ``apb_clk`` before
     - ``apb_clk`` after
   * - slow
     - 6.366
     - 6.151
     - 3.802
     - 3.202
   * - typical
     - 4.001
     - 3.786
     - 2.587
     - 1.987
   * - fast
     - 2.638
     - 2.423
     - 1.858
     - 1.258

The port arcs did not move, so the model's writer had kept the uncertainty out
of them already. Two trials of the slow session, outside the make targets,
show what the model holds. Timed from the 150 MHz SDC, it was the same file as
from the 140 MHz SDC. Timed without the derates as well, 5,939 lines changed,
and ``clk`` fell to 5.856 ns. ``make views-check`` passed in all 12 sessions,
with the same slacks as run r11 (1.002 ns setup and 0.403 ns hold at slow at
140 MHz, 0.541 ns setup at 150 MHz).

Stages by content
-----------------

Each stage now has a stamp of the hashes of its inputs
(``scripts/stage_inputs.py``), rewritten only when they change, and make redoes
a stage when its stamp is newer than the copy that the stage left when it last
ran. The trials, in order:

.. list-table::
   :header-rows: 1

   * - Trial
     - What was redone
     - Wall time
   * - empty build folder
     - every stage, synthesis to the ECO
     - 71 s of synthesis, then 3.5 minutes
   * - ``touch`` of every committed file
     - nothing (``stage ...: inputs unchanged`` for all seven)
     - 2 s
   * - a fresh clone beside the same build folder
     - nothing
     - 3 s
   * - a comment added to ``flow/global_route.tcl``
     - routing, finishing and the ECO (steps 5_1_grt to 6_report)
     - 111 s
   * - the comment taken out again
     - the same three stages
     - 130 s
   * - the ECO's GDS deleted
     - the ECO alone
     - 40 s
   * - the thread count taken out of the synthesis stamp
     - synthesis, whose netlist came out the same, so no layout stage
     - about 70 s, then 3 s

The hook trial printed::

    stage cts: inputs unchanged
    stage route: inputs changed: file flow/global_route.tcl
    stage finish: inputs changed: after build/pnr/stamps/base/route.done
    stage eco: inputs changed: after build/pnr/stamps/base/finish.done

Synthesis on 8 threads, into a folder of its own, wrote the same netlist as on 4,
so the synthesis stamp leaves the thread count out.

``make base-check`` passed after the first build, after the hook trial, and on
the final build: the rebuilt base equals the record of release 1.4.

The script stops on what it can't account for. A settings file with a hook
variable that no stage owns (``PRE_GRID_TRIAL_TCL``) stopped ``make layout``
with ``no stage owns the script variables PRE_GRID_TRIAL_TCL``, and a hook that
sources a file through a variable (``[file join $here spare_cells.tcl]``) stopped
it with ``sources a file that can't be followed``. Neither touched a stamp.

Sign-off step time
------------------

The background step was redirected after its time line, which took that line
away from ``build/signoff_steps.txt``. With the step in braces, a ``make signoff``
with every other step emptied and a stand-in for the sign-off command wrote
``signoff-run 1 s exit 0`` to the steps file and the runs' output to
``build/signoff_run.out``. With the stand-in failing, the line read ``exit 2``
and the run ended with ``FAILED: signoff-run``. A whole ``make signoff`` was not
run.

Not checked
-----------

- No sign-off run was made on this build, so sign-off's views comparison with
  the new models is not seen here.
- The stamps do not cover the installed flow scripts and the PDK's files, and
  hook scripts that read a file other than by ``source`` would not have it
  stamped. No such read was found in the hooks.
- A change of any settings file, a comment included, redoes the layout from the
  floorplan, since the settings are not split by stage.
