Hand-off mode constraints
=========================

The mode constraints of both levels source the sign-off command's port-budget
helper (``/opt/signoff/sdc.tcl``), which sets every port delay against the
register nearest the mean clock arrival of the layout in the session. Release
1.0 handed them off as they are, so they could not be read without that
helper. ``make handoff`` now writes each mode of each level as the helper
resolves it on the final layout (``scripts/mode_sdc.tcl``), times the written
file against the project's constraints (``scripts/mode_sdc.sh``) and hands off
the written files in place of the sourced ones. The grade script stays in the
hand-off for the integrator's own constraints.

The run was ``make handoff`` at commit ``6d963df`` on a copy of release 1.0's
build folders (``part``, ``top`` and ``rcx`` of the clean build of
``14865ac``). Every stage key matched the checkout, and no stage was rebuilt.
Three scripts were newer in the checkout than the outputs made from them
(``flow/common/corner_rules.py``, ``write_views.tcl`` and
``write_netlist.tcl``), only through the dates the checkout gave them, since
none has changed since ``14865ac``. The copied corner rules and views were
therefore touched before the run, so that make took them as they were. The
target passed in 3 minutes and wrote 39 files, 2 fewer than release 1.0
(``slc_part.sdc`` and ``slc_top.sdc`` are no longer handed off).

Written constraints
-------------------

Each file is written in one session that holds the final database and the
SPEF of the slow, typ and fast corners, so each clock has one reference pin
for all three corners. The layout flow's input hold margin
(``SLC_INPUT_HOLD_MARGIN``) is cleared first, so every minimum input delay is
the budget's 0 ns.

============  =====  ==========  ===================================================================
Level         Mode   Lines       Reference pin
============  =====  ==========  ===================================================================
``slc_part``  func   991         ``core_clk``: ``u_product_lanes.g_pair[5].live[20]$_DFF_P_/CLK``
``slc_part``  shift  991         the same
``slc_top``   func   658         ``core_clk``: ``u_frame_fifo.g_bank[3].g_row[7].entry_data[54]$_DFF_P_/CLK``,
                                 ``link_clk``: ``u_link_fifo.g_entry[9].entry_data[0]$_DFF_P_/CLK``
``slc_top``   shift  658         the same
============  =====  ==========  ===================================================================

Check against the project's constraints
---------------------------------------

The check times every mode twice, once with the project's constraints and the
helper and once with the written file, each in a session of its own with all
three corners. It compares the worst setup and hold slack and the worst check
of each kind at each corner, the count of unconstrained endpoints, and the
setup and hold slack at every port, to 1 fs. All four modes agreed on every
figure:

.. code-block:: text

   mode_sdc: PASS slc_top func, the written constraints give the project's worst slack and checks at slow, typ and fast, its 0 unconstrained endpoints and its slack at all 204 ports
   mode_sdc: PASS slc_top shift, the written constraints give the project's worst slack and checks at slow, typ and fast, its 5 unconstrained endpoints and its slack at all 204 ports
   mode_sdc: PASS, every written mode times as the project's constraints

============  =====  ======================  ======================  ======================  =============
Level         Mode   Slow setup, hold (ns)   Typ setup, hold (ns)    Fast setup, hold (ns)   Unconstrained
============  =====  ======================  ======================  ======================  =============
``slc_part``  func   +0.753, +0.288          +3.333, +0.148          +3.754, +0.072          0
``slc_part``  shift  +27.044, +0.288         +28.081, +0.148         +28.673, +0.072         0
``slc_top``   func   +0.225, +0.283          +2.085, +0.151          +3.113, +0.062          0
``slc_top``   shift  +2.962, +0.283          +5.148, +0.151          +6.323, +0.062          5
============  =====  ======================  ======================  ======================  =============

The five unconstrained endpoints of the top in shift mode are the same with
both sets: the D pin of ``part_reset_q`` and the ``core_rst_n`` pins of the
four partitions.

The check failed on each of four wrong inputs. With the maximum input delay of ``out_ready`` in ``slc_top_func.sdc`` raised
from 3.5 to 3.6 ns, the worst slack stayed the same, and the port's slack gave
it away:

.. code-block:: text

   mode_sdc: slc_top func differs, project < > written:
   < port out_ready setup 1.354385 hold 0.256886
   > port out_ready setup 1.254385 hold 0.256886
   mode_sdc: FAIL, the written constraints time differently in slc_top/func

With the case analysis on ``test_mode`` taken out of ``slc_part_shift.sdc``,
the slow setup slack fell from +27.044230 to +26.991711 ns and the check
failed on ``slc_part/shift``. With the project's own ``slc_top_shift.sdc`` in
place of the written one, it stopped at the file's ``source`` lines. With the
generator altered to write 3.4 ns for the maximum output delay of
``out_valid``, ``make handoff`` itself failed:

.. code-block:: text

   < port out_valid setup 2.836402 hold 0.410726
   > port out_valid setup 2.936402 hold 0.410726
   handoff: FAIL, the written mode constraints do not time as the project's

Read-back
---------

The read-back links each netlist against one corner's Liberty and SPEF in
OpenROAD and reads one mode file. Release 1.0 read the project's constraints
with the helper there, which chose each reference pin from that corner alone.
This run read the written files, whose reference pins hold for all three
corners, so the worst slack moved by at most 2 ps.

============  =====  ======  ======================  ======================
Level         Mode   Corner  Release 1.0, setup,     This run, setup,
                             hold (ns)               hold (ns)
============  =====  ======  ======================  ======================
``slc_part``  func   slow    +0.754, +0.288          +0.754, +0.288
``slc_part``  func   typ     +3.414, +0.149          +3.414, +0.148
``slc_part``  func   fast    +3.807, +0.072          +3.807, +0.072
``slc_part``  shift  slow    +27.045, +0.288         +27.045, +0.288
``slc_part``  shift  typ     +28.081, +0.149         +28.081, +0.148
``slc_part``  shift  fast    +28.672, +0.072         +28.672, +0.072
``slc_top``   func   slow    +0.227, +0.284          +0.225, +0.284
``slc_top``   func   typ     +2.087, +0.151          +2.086, +0.151
``slc_top``   func   fast    +3.112, +0.061          +3.114, +0.061
``slc_top``   shift  slow    +2.962, +0.284          +2.962, +0.284
``slc_top``   shift  typ     +5.148, +0.151          +5.148, +0.151
``slc_top``   shift  fast    +6.323, +0.061          +6.323, +0.061
============  =====  ======  ======================  ======================

Sourced with only the slow corner loaded, the project's constraints for the
top in func mode take ``u_spine3.part_mb_data[7]$_DFF_P_/CLK`` as the
reference of ``core_clk``, and with only the fast corner
``u_frame_fifo.g_bank[3].g_row[1].entry_data[58]$_DFF_P_/CLK``.

What was not checked
--------------------

The written files were read in the layout tool and in OpenROAD only. The
sign-off command was not run on them. It times the project's constraints
with its own extraction and one corner at a time, and the release 1.0
sign-off reports name another reference register at every corner (for the
partition at slow, ``u_weight_engine.u_lane_real.acc[2]$_DFF_P_/CLK``). The
check takes each port's slack over all three corners together, so a change
that moves a port's slack at one corner only, such as another library for
its driver, shows only if it moves that corner's worst checks.
