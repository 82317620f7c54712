// Four-state reset probes of the realignment flag

// Core side of the handshake
bind dm_realign_sender dm_reset_probe #(.NAME("request")) probe_request (dm_reset_xcheck_tb.core_armed, request);
bind dm_realign_sender dm_reset_probe #(.NAME("pending")) probe_pending (dm_reset_xcheck_tb.core_armed, pending);

// Register side of the handshake
bind dm_reg_port dm_reset_probe #(.NAME("realign_ack")) probe_realign_ack (dm_reset_xcheck_tb.register_armed, realign_ack);
