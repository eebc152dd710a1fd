include = ["signoff/oxheart_rpe-forced_switch.toml"]

# Landing checks of the forced switch: mutants drawn only in the modules that the patch changes, so that
# the draw tests the new logic; every other module is simulated as release 1.0 wrote it.

[[mutants.keep]]
module = "rpe_add_skid"
reason = "unchanged by the forced switch patch"

[[mutants.keep]]
module = "rpe_align_buffer"
reason = "unchanged by the forced switch patch"

[[mutants.keep]]
module = "rpe_bus_pipeline"
reason = "unchanged by the forced switch patch"

[[mutants.keep]]
module = "rpe_clock_divider"
reason = "unchanged by the forced switch patch"

[[mutants.keep]]
module = "rpe_drop"
reason = "unchanged by the forced switch patch"

[[mutants.keep]]
module = "rpe_handshake"
reason = "unchanged by the forced switch patch"

[[mutants.keep]]
module = "rpe_loopback"
reason = "unchanged by the forced switch patch"

[[mutants.keep]]
module = "rpe_map_sequencer"
reason = "unchanged by the forced switch patch"

[[mutants.keep]]
module = "rpe_pacer"
reason = "unchanged by the forced switch patch"

[[mutants.keep]]
module = "rpe_port_control"
reason = "unchanged by the forced switch patch"

[[mutants.keep]]
module = "rpe_receive_enable"
reason = "unchanged by the forced switch patch"

[[mutants.keep]]
module = "rpe_region_gate"
reason = "unchanged by the forced switch patch"

[[mutants.keep]]
module = "rpe_reset_sync_async"
reason = "unchanged by the forced switch patch"

[[mutants.keep]]
module = "rpe_reset_sync_sync"
reason = "unchanged by the forced switch patch"

[[mutants.keep]]
module = "rpe_rx_read"
reason = "unchanged by the forced switch patch"

[[mutants.keep]]
module = "rpe_rx_write"
reason = "unchanged by the forced switch patch"

[[mutants.keep]]
module = "rpe_splice"
reason = "unchanged by the forced switch patch"

[[mutants.keep]]
module = "rpe_sync_bit"
reason = "unchanged by the forced switch patch"

[[mutants.keep]]
module = "rpe_transmit"
reason = "unchanged by the forced switch patch"

