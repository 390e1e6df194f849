# Sign-off settings of each configuration's release build, with the planted faults
include = "signoff/rndv_engine.common.toml"

# Directed cases beyond the bench's twelve runs: the completion cases of the
# register interface, packed offsets above 2^40, a window that saturates at
# its release, and one-beat replies at one a cycle
[[extra_bench]]
top      = "rndv_engine_tb"
files    = ["tb/rndv_tb_pkg.sv", "tb/transport_model.sv", "tb/host_model.sv",
            "tb/descriptor_model.sv", "tb/port_checker.sv", "tb/rndv_engine_tb.sv"]
plusargs = ["+test=completion", "+test=packed_width", "+test=window_limit", "+test=last_beats"]

# Planted faults of the review table
[[fault]]
name  = "r1_one_credit_per_beat"
patch = "tests/cases/faults/r1_one_credit_per_beat.patch"
fails = "bench"

[[fault]]
name  = "r2_direct_beat_passes_buffer"
patch = "tests/cases/faults/r2_direct_beat_passes_buffer.patch"
fails = "bench"

[[fault]]
name  = "r3_command_queue_one_side_reset"
patch = "tests/cases/faults/r3_command_queue_one_side_reset.patch"
fails = "bench"

[[fault]]
name  = "r4_stray_beat_not_dropped"
patch = "tests/cases/faults/r4_stray_beat_not_dropped.patch"
fails = "bench"

[[fault]]
name  = "r5_gates_closed_in_reset"
patch = "tests/cases/faults/r5_gates_closed_in_reset.patch"
fails = "bench"

[[fault]]
name  = "r6_read_waits_for_whole_window"
patch = "tests/cases/faults/r6_read_waits_for_whole_window.patch"
fails = "bench"

[[fault]]
name  = "r7_release_queue_not_merging"
patch = "tests/cases/faults/r7_release_queue_not_merging.patch"
fails = "bench"

[[fault]]
name  = "r8_descriptor_request_without_entry"
patch = "tests/cases/faults/r8_descriptor_request_without_entry.patch"
fails = "bench"

[[fault]]
name  = "r9_message_on_one_iterator"
patch = "tests/cases/faults/r9_message_on_one_iterator.patch"
fails = "bench"

[[fault]]
name  = "s1_park_without_retest"
patch = "tests/cases/faults/s1_park_without_retest.patch"
fails = "bench"

[[fault]]
name  = "s2_release_lost_at_load"
patch = "tests/cases/faults/s2_release_lost_at_load.patch"
fails = "bench"

[[fault]]
name  = "s5_read_request_without_alignment"
patch = "tests/cases/faults/s5_read_request_without_alignment.patch"
fails = "bench"

[[fault]]
name  = "f2_release_meets_window_command"
patch = "tests/cases/faults/f2_release_meets_window_command.patch"
fails = "bench"

[[fault]]
name  = "c1_ports_open_in_reset"
patch = "tests/cases/faults/c1_ports_open_in_reset.patch"
fails = "bench"

[[fault]]
name  = "c2_walk_ignores_register_reset"
patch = "tests/cases/faults/c2_walk_ignores_register_reset.patch"
fails = "bench"
