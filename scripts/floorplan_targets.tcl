# Floorplan, scan, cell and clock targets of the TPF specification

namespace eval targets {
    # Utilization of the lane's first floorplan: cells, taps and macros over the core, fill and decap cells left
    # out. The core is sized from the cell area after the scan swap, and the tap cells and the rounding to whole
    # rows and sites come after that, which adds up to about two points.
    variable lane_utilization_pct 63.0
    variable lane_utilization_tolerance_pct 2.0

    # Lane row along the north edge of the top
    variable lane_count 8
    variable lane_master tpf_lane
    variable lane_channel_max_um 12.0
    # 5 um strip of port buffer rows above the lanes, rounded up to whole rows and the grid
    variable lane_north_gap_max_um 6.0
    variable lane_orientation R0

    # SRAMs. Every fakeram has its pins on one vertical edge: west in R0, east in MY.
    variable sram_orientations {R0 MY}
    variable sram_flush_max_um 1.0
    # Back-to-back pairs stand closer than this, so that no row fits between them
    variable sram_pair_gap_max_um 2.0
    variable lane_srams {fakeram_256x128 2 fakeram_256x64 3 fakeram7_128x64 1}
    # Queue SRAMs from west to east: the pair back to back, the third with its pins to the east
    variable queue_orientations {R0 MY MY}
    variable top_srams {fakeram7_256x256 5 fakeram_256x128 4}

    # Capture flops of the link, in a fence at the rx_ pins
    variable capture_flops 26
    variable capture_fence_north_max_um 1.0
    # Registers at the pins of signals between a lane and the top
    variable boundary_register_max_um 20.0
    variable lane_boundary_ports {^(pix_|band_)}
    variable top_boundary_pins {^(pix_|band_)}

    # Pin sides: the first rule whose pattern matches a pin binds it
    variable lane_pin_sides {
        {^rx_} N
        {^ring_out_} E
        {^ring_} W
        {^(pix_|band_|core_|scan_|lane_id)} S
    }
    # LANE under the lane of the number in the name, SW under lane 0
    variable top_pin_sides {
        {^lane([0-9]+)_rx_} N LANE
        {^core_} S SW
        {^(res_|band_)} S {}
        {^(ring_|scan_)} W {}
    }

    # Routing layers
    variable lane_top_signal_layer M6
    variable lane_top_supply_layer M6
    variable top_top_signal_layer M7
    variable top_top_supply_layer M9

    # Cell classes by master name
    variable register_masters {^(DFF|SDF|ASYNC_DFF|DHL|DLL)}
    variable scan_flop_masters {^SDF[HL]x[0-9]+_ASAP7}
    variable lockup_latch_masters {^D[HL]Lx[0-9]+_ASAP7}
    variable async_flop_masters {^(DFFASRHQN|ASYNC_DFF)}
    variable buffer_masters {^(BUF|HB[0-9]|INV|CKINV)}
    variable clock_gate_masters {^ICG}
    variable slvt_masters {*_SL}
    variable slvt_max_pct 28.0

    # Scan chains
    variable lane_chains {0 1 2 3}
    variable top_chains {32 33 34 35}
    # First stages of tpf_sync2 (stage1) and tpf_reset_sync (stage1_n), as synthesis names their registers
    variable sync_first_stage {(^|[./])stage1(_n)?(_reg)?(\[[0-9]+\])?(\$.*)?$}

    # Clock trees, in ps
    variable core_insertion_max_ps 650.0
    variable lane_pin_insertion_max_ps 420.0
    variable lane_pin_spread_max_ps 40.0
    variable lane_skew_max_ps 50.0
    variable core_skew_max_ps 120.0
    variable rx_insertion_max_ps 380.0
    variable rx_capture_skew_max_ps 40.0
    # More loads than this on a lane's core_clk pin mean that the lane has no tree yet
    variable lane_clock_pin_loads_max 16
}
