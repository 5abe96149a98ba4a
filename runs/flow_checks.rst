Flow checks on bad inputs
=========================

Recorded in commit 29d8bce.

CI stops the flow on a constraint that matches nothing, an unconstrained endpoint,
an illegal macro or an unconnected supply. Each of these was planted once in a copy
of the placed database or of the constraints, and ``flow/scripts/run_stage.sh check``
(with ``scripts/check_floorplan.py`` for the macro) was run on it.

.. list-table::
   :header-rows: 1

   * - planted fault
     - result
     - message
   * - ``set_false_path -from [get_ports no_such_port]`` added to func.sdc
     - stage fails
     - ``[WARNING STA-0366] port 'no_such_port' not found.`` then ``a constraint matches nothing``
   * - output delays of s_axis_tready, m_det_valid and m_det_data removed
     - stage fails
     - ``Warning: There are 66 unconstrained endpoints.``
   * - VDDARRAY! of the channel map disconnected
     - stage fails
     - ``Supply pins off their net: u_engine.u_map.u_macro/VDDARRAY!``
   * - snapshot buffer 1 moved onto snapshot buffer 0
     - stage and floorplan check fail
     - ``[ERROR DPL-0033] detailed placement checks failed.`` and ``no two macros overlap``
   * - none
     - stage passes
     - ``CHECK placed design clean``

The first version of the supply check relied on ``check_power_grid`` alone, which
follows shapes and passed the disconnected macro pin. The stage now also checks
that every supply pin of every instance is on VDD or VSS.

Not covered: an output with only a ``-min`` delay passes ``check_setup``. Sign-off's
early run fails it instead, because the port budget needs a ``-max`` delay.
