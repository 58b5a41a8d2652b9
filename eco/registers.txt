# Registers of release 1.3 whose next state the patch changes, so that they take their data or
# enable cones from the new synthesis. Registers that the new netlist adds are taken without a
# line here, and registers that it drops are swept.
u_core.u_timebase.u_time_gate.u_gate
u_core.u_config_regs.reg_read_data*
u_core.u_jtag_tap.data_shift*
