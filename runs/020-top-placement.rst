020: top floorplan fix and placed timing
=======================================

The top was synthesized again from the committed RTL, in which each slice and
the datapath take their reset from a stage of their own, and taken through the
floorplan, global placement with scan stitching, and repair with legal
placement. Placement now repairs setup at SS (``repair_timing``) after the
slew and load repair that run 002 stopped at. Slack is setup slack at SS on
placement wires with ideal clocks, and paths at a slice pin carry that slice's
abstract, so the slack of each run below rests on the slice views named in
its row. The SRAM paths rest on the fakeram views (typical only, derated by
10%), so every figure is an estimate.

PLL and SRAM pins on the tracks
-------------------------------

Run 002 placed the PLL at y = 169.56 um, four rows above the slices. That is
a whole number of rows but not of M4 tracks (48 nm), so its M4 pins stood 24 nm
off the tracks. The staging SRAMs (200.88 um after this fix, 201.15 before)
and the in-flight register file (177.39 before) had the same fault, which
nobody had seen. Every macro with M4 pins now stands on a row pair, 2.16 um,
which is 8 rows and 45 M4 tracks. The PLL moved to 170.64 um.

The floorplan stage now checks every pin shape of every macro against the
tracks of its layer and stops on any miss. ``make pin-tracks-case-top`` moves
the PLL of the current floorplan up one row and passes only if the check then
fails:

::

   pin tracks: 5077 macro pin shapes checked, 0 off the tracks
   pin tracks: FAIL u_pll/clk_out on M4 is 18 nm off its tracks
   pin tracks: 5077 macro pin shapes checked, 13 off the tracks
   pin track case: failed on the shifted PLL as it must (13 shapes)

Worst paths
-----------

Run 002 had -405 ps, with the worst paths ending at the layer port outputs
behind the single slice reset. With the reset stages beside each slice and
setup repair, the top's own paths met at placement on the first try. What was
left sat at the slice pins and came from the slice abstract:

::

   Startpoint: layer0_req_valid (input port clocked by core_clk)
   Endpoint: u_slice0 (rising edge-triggered flip-flop clocked by core_clk)
         380.0  380.0 v input external delay
          23.7  411.5 v input346/Y (BUFx6f_ASAP7_75t_SL)
          2.3   413.8 v u_slice0/layer0_req_valid (tpc_slice)
       -678.2   236.8   library setup time
                -176.9   slack (VIOLATED)

The placed slice's abstract asked for 678 ps of setup at ``layer0_req_valid``,
against the 425 ps that its budget leaves, so no change at the top could help.
The same run with views written from the slice's clock tree database gave
-15.3 ps, and the routed slice's views, which the flow now takes once they
exist, gave a positive slack everywhere:

::

   own: worst setup slack 7.9 ps
         7.9  u_datapath.u_inflight.state[117]$_SDFFE_PP1P_/QN -> u_datapath.u_inflight.pick_mask_q[3]$_DFFE_PP_/D
        15.2  axi_rvalid -> u_datapath.u_axi_master.burst_count[5]$_DFF_P_/D
        15.5  layer7_req_valid -> u_idle.g_slice[3].state[1]$_DFFE_PP_/D
   into_slice: worst setup slack 55.9 ps
        55.9  u_cfg_sender.data_q[8]$_DFFE_PP_/QN -> u_slice3/cfg_data[8]
   from_slice: worst setup slack 62.4 ps
        62.4  u_slice3/scan_out[7] -> scan_out[31]

No RTL change was needed, since no worst path was deep in logic. The
``layer7_req_valid`` paths are long because the placer puts the whole idle
controller at the west end, 450 um from the ports of slice 3.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice views
     - Cells
     - Top's own paths (ps)
     - Into slices (ps)
     - From slices (ps)
     - TNS (ns)
   * - 002
     - placed slice (129.4 um wide)
     - 47,520
     - -
     - -
     - -
     - -133.4 (WNS -405)
   * - 020, first
     - placed slice, 08:57
     - 48,026
     - -2.0
     - -176.9
     - over 100
     - -1.42
   * - 020, second
     - slice clock tree database
     - 47,618
     - -15.3
     - 73.6
     - -8.5
     - -
   * - 020, kept
     - routed slice (130.4 um wide)
     - 47,618
     - 7.9
     - 55.9
     - 62.4
     - 0

The kept run has a die of 575.1 x 287.6 um, slices at a pitch of 140.4 um and
55% utilization (88,596 um\ :sup:`2` with the macros), and eight chains of
888 to 935 flops with no lockup latch.

Regions for the idle controller
-------------------------------

To shorten the ``layer7_req_valid`` paths, the idle controller's registers for
slice k were kept above slice k by placement regions. Each try made the
placement worse, so none was kept:

.. list-table::
   :header-rows: 1

   * - Region of the 12 registers of each slice
     - Own paths at placement (ps)
     - Global route, before repair
   * - 30 um band over each whole slice
     - -302.5
     - not run
   * - whole strip over each slice
     - -927.3 (in-flight table)
     - not run
   * - 16 x 10 um box above each slice
     - 30.7
     - -214.6 ps and 385 gcell edges over, against -144.3 ps and 68 without

The two wide regions left room for no other cell over the slices. The small
box helped at placement but lost at global route.

Not checked here: hold, which needs the clock tree (run 021), and the
floorplan check (``make floorplan-check-top``), which reads the placed slice's
LEF and was not run against the routed slice's.
