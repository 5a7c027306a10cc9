table_full+counter_full freeze_phase
release_sweep+counter_write freeze_peak
hold+revision freeze_control
core_reset+counter_zero freeze_reset
queue_expiry freeze_write
