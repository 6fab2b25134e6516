Thermal sensor views
====================

The thermal sensor ``thermal_sensor`` (instance ``u_tsens`` in ``re_top``) is
a black box. Neither its layout nor a characterisation is at hand, so its
abstract, its three timing views and its simulation model are written from the
figures in the specification (the specification, Sensor). ``make handoff``
copies the files below and this note to ``build/handoff/thermal_sensor/`` and
lists each with its size and checksum in ``build/handoff/MANIFEST.csv``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``thermal_sensor.lef``
     - abstract: outline, pins, supply pins and obstructions
   * - ``thermal_sensor_ss.lib``
     - timing and power at SS, 0.63 V, 100 C
   * - ``thermal_sensor_tt.lib``
     - timing and power at TT, 0.7 V, 25 C
   * - ``thermal_sensor_ff.lib``
     - timing and power at FF, 0.77 V, 0 C
   * - ``thermal_sensor.sv``
     - behavioural model, for simulation only

The Liberty files use the units of the kit's standard cells (ps, fF, pW).

Stated figures
--------------

These are the figures the views rest on. Each appears in the files as shown.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - In the views
   * - Reference clock
     - 25 MHz (40 ns)
     - ``ref_clk``, a clock pin; ``sens_clk`` at the top
   * - Code
     - 12 bits with a valid
     - ``code[11:0]`` and ``code_valid``
   * - Clock-to-output
     - 5 ns after the rising ``ref_clk`` edge
     - 5,000 ps on ``code`` and ``code_valid`` in every view; ``#5ns`` in the
       model
   * - Enable setup
     - 2 ns
     - 2,000 ps setup of ``enable`` to the rising ``ref_clk`` edge
   * - Over-temperature alarm
     - routed to the west edge
     - ``alarm`` on the macro's west edge, wired without logic to the top's
       ``temp_alarm`` pin on its west edge
   * - Size
     - 24 x 18 um
     - ``SIZE 24.000 BY 18.000`` in the LEF, area 432 in the Liberty
   * - Power
     - 0.2 mW
     - leakage and internal power of the Liberty cell

Estimates
---------

Every other number in the files is an estimate, chosen to be plausible for a
macro of this kind and to let the top be placed, routed and timed.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - Corners
     - The three Liberty files carry the same timing and power. Only the
       operating conditions differ, so the SS and FF views are no better than
       the TT one. The top's constraints derate the instance by 10% early and
       late for this reason.
   * - Enable hold
     - 50 ps to the rising ``ref_clk`` edge
   * - Input capacitance
     - 1.0 fF on ``ref_clk``, 0.6 fF on ``enable``
   * - Output slew
     - 25 ps unloaded to 260 ps at 46.08 fF, which is also the outputs'
       maximum load; inputs accept up to 320 ps
   * - Power split
     - 0.02 mW of leakage and 7.2 pJ per rising ``ref_clk`` edge, which add
       up to 0.2 mW at 25 MHz
   * - ``alarm``
     - no timing arc, because it follows the analog comparator
   * - Pins
     - signal pins on M5: ``ref_clk`` and ``alarm`` on the west edge,
       ``enable``, ``code_valid`` and ``code[0]`` to ``code[11]`` on the south
       edge at a 0.48 um pitch
   * - Supply pins
     - ``VDD`` and ``VSS`` as two M6 bars each, 0.544 um wide across the
       macro (``VDD`` at y = 4 and 12 um, ``VSS`` at 8 and 16 um)
   * - Obstructions
     - M1 to M4 over the whole macro; the macro may be mirrored in x and y
   * - Model behaviour
     - a code every eighth rising ``ref_clk`` edge at which ``enable`` is
       high, starting at 0x400 and rising by 0x013 per conversion. A low
       ``enable`` ends the conversion and restarts the sequence. ``alarm`` is
       high while the last code is 0xC00 or more, so a restart leaves it
       until the next code. The mapping of code to temperature is not
       given, and the model does not attempt one.

Integration
-----------

The 4 um halo around the macro (no cells, no signal below M5) and the static
drop at its supply pins are properties of the routed top, not of these views.
They come from the final top run: ``make check-final`` holds the top's final
database to the halo, and ``make sensor-ir`` reads the drop at ``VDD`` and
``VSS`` from the top's whole sign-off run against the specification's 1%.
On the fifth pass's routed top (runs/own_checks_fifth_pass.txt) the halo
check passes, with no instance within 4 um of ``u_tsens`` and no signal wire
below M5 over it, and the drop at the supply pins is 0.038% on ``VDD`` and
0.052% on ``VSS``, so the sensor sees 0.63 mV less than the supply.
