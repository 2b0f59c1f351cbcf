set PLACE_DENSITY 0.60
set PLACE_MAX_UTILIZATION 75
set READ_REGISTER_ROWS 3
set REPAIR_DESIGN_OPTIONS {}
set BUFFER_PORTS 1
# registers beside the stream pins: group, pins, register names; each region this deep from its pin edge and
# reaching this far past its pins along it
set PORT_GROUPS {
    pixel_port {pix_*} {u_pixel_input.pix_tready* u_pixel_input.head_* u_pixel_input.skid_* u_pixel_input.start_pending*}
    output_port {out_*} {u_output_stream.out_t*}
}
set PORT_GROUP_DEPTH 60.0
set PORT_GROUP_REACH 40.0
