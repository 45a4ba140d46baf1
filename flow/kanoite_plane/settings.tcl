# Plane partition settings

set design kanoite_plane
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/kanoite_plane/synth/kanoite_plane.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/kanoite_plane.sdc"}]

proc block_libraries {corner} { return {} }
proc block_lefs {} { return {} }

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Repair margins after the clock tree
# Hold gets 15 ps: wires lose some 3 ps of it to extraction, sign-off reads 3 to 4 ps less than the flow,
# and hold inside a block reads 4 to 6 ps worse again in the top's flat timing.
set setup_margin 10.0
set hold_margin 15.0

# Repair margins on the routed database
# The plane's sign-off reads hold at FF about 6 ps worse than the routed flow, because the budgets of its
# ports come on top, so 8 ps is kept. Setup is repaired only where it is missed.
set routed_setup_margin 0.0
set routed_hold_margin 8.0

# Outline
# The core keeps one site from the west and east edges and one row from the south edge, as the site grid
# counts from the die's corner, and ends 0.2 um below the north edge. The rails and their vias then stay inside
# the die and clear of its edges, so that the M6 straps are the only supply pins and the four copies abut the
# spine with no margin.

# The size follows the cells measured at synthesis: 1,930 um2 placed with scan and repair, and 2,810 um2 of
# macros, over 53% gives 8,940 um2 of core.
set plane_width 97.2
set plane_height 92.0
set plane_sites 1798
set plane_rows 339
set core_left $site_width
set core_right [expr {$core_left + $plane_sites * $site_width}]
set core_bottom $row_height
set core_top [expr {$core_bottom + $plane_rows * $row_height}]
set utilization_target 53.0

# Tracks
# The M4 and M6 offsets put the pins of all four copies on one track grid at the top: twice the offset plus
# the 8 um channel between stacked copies must be a whole number of pitches.
set track_offsets {M4 0.008 M6 0.032}

# Macros
set bank_master fakeregfile_128x64
set count_pattern *count*
set macro_halo 0.54

# The hold band holds five BUFx2 for each of the 82 clocked inputs of a register file (the write mask is
# tied) at under half of its area.
set hold_band 2.16

# Link registers and the crossbar take the west strip, the banks stand in two pairs of columns east of it,
# and the count macros face each other across the count logic north of the interface band.
set link_strip 12.0
set bank_channel 10.0
set bank_gap 6.0
set count_channel 12.0

# The count macros start 8 um above the band's end. Moved down to 2 um above it, they cost the count forward
# path 36 ps.
set count_bottom 52.0

# Pins
# The band ends 44 um up the east edge, where the north copies meet the notch floor. Inside 0.5 um margins it
# has 448 places on every second M4 track (0.096 um) and 336 on every second M6 track (0.128 um), of which
# the eight M6 strap pairs take 50. That leaves 734 places for the 656 band pins, 89% filled.
set band_low 0.0
set band_high 44.0
set band_layers {M4 M6}
set clock_pin_y 22.0
set pin_margin 0.5
set link_layer M4

# Scan pins lie at the channel end of the band, which in every copy faces the middle of the spine and is the
# nearest point of the band to the top's scan ports on the south edge.
set scan_ports {scan_en scan_in scan_out}
set band_order {scan_en scan_in scan_out cel_data gnt_valid gnt_hit gnt_link gnt_halve lkp_valid lkp_dest
    lkp_counts lkp_reach que_free cfg_valid cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata rst_n}
set link_order {link_valid link_sop link_credit link_data}
set link_count 4

# Power grid
set power_pins {^VDD$}
set ground_pins {^VSS$}
set grid_pin_layer M6
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# Placement
set tap_distance 25
set place_density 0.65

# Count forward: the row formed from the macro read or a write-back into lkp_counts, and the write-back
# forwarded into the pending-row FIFO
set named_paths {
    count_forward {-from u_count.* -to u_count.lkp_counts*}
    count_fifo {-from u_count.entry_row* -to u_count.entry_row*}
}

# Scan
set scan_chains 4
set scan_enable scan_en
set scan_chain_ports {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}
set scan_ports_side east
set scan_exclude {}

# Register file clock
# The files are clocked ahead of the registers by an offset that the clock tree stage derives at FF. Each
# file gets a buffer beside its clock pins, tapped from the register tree ahead of the clock gates. In the first
# layouts with spares the twelve nearest nets all arrived too late for some files, which ended 5 to 10 ps off
# the plan, so 24 nets up to 80 ps ahead of the target are tried, with LVT sizes for finer steps. Weaker sizes
# stretch the file's branch and its OCV, and so the offset, by 6 ps.
set file_clock_plan 1
set file_clock_pins {wclk rclk}
set file_clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set file_offset_tolerance 5.0
set file_tap_window 80.0
set file_tap_tries 24
# The trunk is a BUFx16f 6 um from the root buffer. A BUFx24 beside it read 1.52% of static drop there against
# the 1.0% share, and a BUFx16f beside it 1.22%.
set file_trunk_buffer BUFx16f_ASAP7_75t_SL
set file_trunk_offset 6.0

# Spare cells
# Clusters reach every cell within 20 um of their nearest edge, planned at 19 um to leave room for
# legalization, and at 17 um over the register decode, credit and count control. The plane's 2% cap allows 15
# clusters, and 15 is about what its macros leave room for at 19 um. Repair, tree and hold cells take the plane
# from 9,840 cells placed to 11,800 routed in release 1.3, so the share is planned on 1.2 times the placed
# cells. The link-weight ECO's room beside the count write-back logic, where release 1.3's ECO placed its
# cells, stays clear of them.
set spare_share {1.0 2.0}
set spare_growth 1.2
set spare_reach 20.0
set spare_reach_data 19.0
set spare_reach_control 17.0
set spare_control {u_config.* access_* lookup_* grant_* credit* g_link*.u_link.credits* g_link*.u_link.cells*
    g_link*.u_link.head* g_link*.u_link.tail* u_count.access_* u_count.read_* u_count.walk* u_count.fill*
    u_count.entry_dest*}
set spare_keepouts {eco_room {67.0 30.0 86.0 46.0}}
