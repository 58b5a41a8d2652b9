# the core reset synchronizer's output held back by 7 ns, as a reset tree far too long would be
set_assigned_delay -cell -from u_core.u_core_reset_sync.u_mux/A0 -to u_core.u_core_reset_sync.u_mux/X 7.0
