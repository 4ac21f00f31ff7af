PLL views
=========

The PLL ``tpc_pll`` is a black box from the clocking team. It makes
``core_clk`` from the 38.4 MHz ``ref_clk`` and is configured from the fabric
clock. Until its layout arrives, you work with the views on this page: a LEF
abstract, Liberty at the three ASAP7 corners, a simulation model and a
placeholder GDS. Every timing and power figure in them is an estimate.

The LEF and Liberty files in ``views/pll/`` are written by
``flow/pll/make_pll_views.py``. Change the generator and run
``make -f flow/pll/pll.mk pll-views`` instead of editing the views.

Abstract
--------

The body is 30 x 30 um and sits in the middle of a 50.004 x 50.220 um abstract,
so at least 10 um of keep-out surrounds it on every side. The outline is 926
sites wide and 186 rows high, on the ASAP7 site grid of 0.054 x 0.270 um, and
every coordinate lies on the 1 nm manufacturing grid of the technology LEF.

The abstract is ``CLASS BLOCK`` and obstructs M1 to M9 and V1 to V8 over its
whole outline, except around the pins. Cells and unrelated routing therefore
stay out of the keep-out, while the PLL's own signals and supplies reach it.

Place the PLL in R0 with its origin on a multiple of 0.054 um in x and of
2.16 um in y. The signal pins then sit on the M4 tracks of the flow
(offset 0.012 um, pitch 0.048 um) and the outline on a row boundary.

Signal pins
-----------

The signal pins are on M4 at the east edge of the abstract, each 0.240 um long
and 0.024 um wide, ending at the outline. M4 runs horizontally, so a wire
leaves an east-edge pin in its preferred direction and needs no jog, and M4 is
routable at both levels. M5 runs vertically and would turn every pin access
into a wrong-way segment. The obstruction keeps 0.096 um from each pin. At
0.048 um the router reports spacing violations against the obstruction, which
is the wrong input that the pin access check keeps.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Centre y (um)
     - Function
   * - ``clk_out``
     - output
     - 13.980
     - core clock, ``ref_clk`` times (DIV + 1) / 5
   * - ``cfg_clk``
     - input
     - 19.980
     - configuration clock, the fabric clock after its test mux
   * - ``cfg_en``
     - input
     - 20.460
     - enable, sampled on ``cfg_clk``
   * - ``cfg_div[0]`` to ``cfg_div[7]``
     - input
     - 20.940 to 24.300, 0.480 apart
     - divider, sampled on ``cfg_clk``
   * - ``lock``
     - output
     - 24.780
     - lock, launched by ``cfg_clk``
   * - ``ref_clk``
     - input
     - 36.012
     - reference clock

``clk_out`` sits on the lower part of the edge, nearest the slice row where the
clock trunk runs east, and ``ref_clk`` on the upper part, 22 um away from it.
``ref_clk`` enters the die on the west edge and must be routed around the
abstract to its pin.

Connect ``cfg_clk`` to the fabric clock after ``u_fab_clock_mux``, the same
clock that loads the PLL control register. In ``shift`` mode the configuration
pins are then timed against ``test_clk`` like the register that drives them.

Supply pins
-----------

``VDD_PLL`` and ``VSS_PLL`` are the PLL's own rail pair. Each has two stripes
1.6 um wide on M9, running north to south across the whole outline, and two on
M8, running west to east. The M8 and M9 obstructions keep 0.08 um from them.

.. list-table::
   :header-rows: 1

   * - Pin
     - M9 stripes, x (um)
     - M8 stripes, y (um)
   * - ``VDD_PLL``
     - 14.002 to 15.602, 27.602 to 29.202
     - 14.110 to 15.710, 27.710 to 29.310
   * - ``VSS_PLL``
     - 20.802 to 22.402, 34.402 to 36.002
     - 20.910 to 22.510, 34.510 to 36.110

A bump of the dedicated pair above the PLL lands on the M9 stripes through V9,
which the abstract leaves free. The top's own VDD_PLL and VSS_PLL straps can
also join the stripes in line at the outline, on M9 from the north or south and
on M8 from the west or east. The core straps must stop at the outline, because
a core strap that meets these stripes there shorts the two supplies.

Timing views
------------

``views/pll/tpc_pll_ss.lib``, ``tpc_pll_tt.lib`` and ``tpc_pll_ff.lib`` follow
the kit's Liberty: ps, fF, pW, corners SS (0.63 V, 100 C), TT (0.70 V, 25 C)
and FF (0.77 V, 0 C), with ``VDD_PLL`` at the corner's voltage.

``clk_out`` has no timing arc. The SDC creates ``core_clk`` on
``u_pll/clk_out`` as a primary clock of 943 ps, with no relation to
``ref_clk``. A generated clock would tie the constraints to one divider and to
a phase that the PLL does not define, and the tree builder needs a root at the
pin in any case. Because the pin has no drive model, the wire from it is timed
from an ideal edge, so place the core clock mux next to the pin.

``cfg_en`` and ``cfg_div`` have setup and hold checks against the rising edge
of ``cfg_clk``, and ``lock`` is launched by it. The values at the fastest
transitions of the tables are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - ``lock`` delay at 0.72 fF (ps)
     - Leakage (uW)
   * - SS
     - 30
     - 15
     - 63
     - 140
   * - TT
     - 22
     - 10
     - 44
     - 20
   * - FF
     - 16
     - 8
     - 34
     - 30

Pin capacitances are 1.0 fF on ``ref_clk``, 0.8 fF on ``cfg_clk`` and 0.6 fF on
the configuration inputs, as for the kit's flip-flops. ``clk_out`` may drive
40 fF at most. The power analysis takes 3 mW for the PLL from the limits, on
top of the Liberty leakage.

Simulation model
----------------

``model/tpc_pll.sv`` runs in Verilator (``--binary --timing``) and in the
team's simulator, and gives the same results in both. It has no timescale of
its own and measures the ``ref_clk`` period, so it works in any time unit.

- ``cfg_en`` and ``cfg_div`` are sampled on the rising edge of ``cfg_clk``.
- Counting starts at the first ``ref_clk`` rising edge that sees the enable.
  Lock is acquired 64 reference periods later, and ``lock`` rises at the next
  ``cfg_clk`` edge. Between ``cfg_en`` rising and ``lock`` rising you see
  64 to 65 reference periods plus up to two ``cfg_clk`` periods.
- ``clk_out`` is low until ``lock`` rises. Its first rising edge comes half a
  period after ``lock``, and its period is the measured ``ref_clk`` period
  times 5 / (DIV + 1): 943.478 ps at DIV 137 and a 26.04 ns reference. Edges
  are rounded to the time precision without drift, so at 1 ps single periods
  are 943 or 944 ps and the mean is exact.
- ``cfg_en`` sampled low drops ``lock`` at that edge. ``clk_out`` finishes its
  high phase and stays low.
- A new divider, or a disable of even one ``cfg_clk`` cycle, drops ``lock`` at
  the sampling edge and starts acquisition again.

The model leaves out jitter, duty-cycle error, frequency overshoot and the
behaviour of a reference that stops.

Placeholder layout
------------------

``flow/pll/make_pll_gds.py`` writes ``build/pll/tpc_pll.gds`` from the LEF at
build time. It holds the outline on BOUNDARY (100/0), each pin as a drawing
shape, a pin shape and a text label of its layer, and the obstruction as the
outline alone on the blockage datatype of every obstructed layer. It has no
device layer.

The database unit (0.25 nm, 4000 units a um) is read from the kit's KLayout
technology file and the layer numbers from the kit's layer properties. They
must match the kit's, because the merged top GDS is read with one database unit
and one layer map: a cell at another unit comes in scaled, and a shape on a
number that the map does not name is invisible to the deck, which then checks
an empty layer and reports nothing ("Data Preparation for Manufacturing Rule
Diagnosis", section "Layer map mismatch"; "Rule File Skeleton and Execution
Order", section "Units and precision"; "DRC Rule Files and Run Environment
Setup", section "Layer mapping and process options").

``tests/pll/check_pll_gds.py`` reads the database unit from the kit's
technology file and from its standard-cell GDS, and the layer numbers from the
kit's layer map in the PDK, which is a different file from the one the
generator reads. It fails when the placeholder's unit differs, when a shape is
on a layer that the map lacks or that is not a metal, via or boundary purpose,
or when the outline or a pin of the LEF is missing.

Checks
------

Run all of them with::

    make -f flow/pll/pll.mk check-pll

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
     - Wrong input that must fail
   * - views
     - the generator rewrites the committed LEF and Liberty unchanged
     -
   * - placeholder
     - the GDS matches the kit's unit and layer map, and the LEF's outline and
       pins
     - ``tests/cases/pll_gds_wrong_dbu`` (1000 units a um),
       ``tests/cases/pll_gds_wrong_pin_datatype`` (pins on datatype 16)
   * - pin access
     - a buffer routed to every signal pin (``tests/pll/route_pll.tcl``) leaves
       no router violation and no unrouted net
     - ``tests/cases/pll_lef_tight_clearance`` (26 violations)
   * - model
     - ``tests/pll/tpc_pll_tb.sv`` passes in Verilator and in the simulator
     - ``tests/cases/pll_model_short_lock`` (lock after 48 cycles)

These checks cover the views' own consistency and the model's behaviour. The
timing and power figures are estimates and no check compares them with a
circuit. Whether the top's grid reaches the supply pins is left to the top's
sign-off.
