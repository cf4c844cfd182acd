# New writes of existing registers in the determinant floor ECO, read by
# scripts/eco_patch.py --loads. A write of RUN_CONFIG or CLEAR_STATUS now also
# loads the exponent snapshot's low bits (the floor and the FLOORED clear bit
# wait there until EXECUTE, as the interface document's patched revision
# says). Each such register takes a multiplexer after its old input, whose
# select is the write select of the base register loaded in the same write,
# proved equal to the patched synthesis before it is used.
#
# register                   base register of the same write   value written
u_cfg.exponent_snap_q[0]     u_cfg.run_config_shadow_q[0]      port:cfg_in_data[16]
u_cfg.exponent_snap_q[1]     u_cfg.run_config_shadow_q[0]      port:cfg_in_data[17]
u_cfg.exponent_snap_q[2]     u_cfg.run_config_shadow_q[0]      port:cfg_in_data[18]
u_cfg.exponent_snap_q[3]     u_cfg.run_config_shadow_q[0]      port:cfg_in_data[19]
u_cfg.exponent_snap_q[4]     u_cfg.run_config_shadow_q[0]      port:cfg_in_data[20]
u_cfg.exponent_snap_q[5]     u_cfg.run_config_shadow_q[0]      port:cfg_in_data[21]
u_cfg.exponent_snap_q[6]     u_cfg.clear_shadow_q[0]           port:cfg_in_data[18]
# EXECUTE samples FLOORED into the clear shadow's bit 0, as it samples the status snapshot
u_cfg.clear_shadow_q[0]      u_cfg.status_snap_q[0]            flop:u_cfg.floored_q
