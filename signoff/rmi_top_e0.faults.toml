# E0's mends, each put back as it stood in D1, and its ID
[[fault]]
name = "e0_ready"
patch = "tests/cases/e0_ready_fault.patch"
fails = "bench"

[[fault]]
name = "e0_start_only"
patch = "tests/cases/e0_start_only_fault.patch"
fails = "bench"

[[fault]]
name = "e0_sat_clear"
patch = "tests/cases/e0_sat_clear_fault.patch"
fails = "bench"

[[fault]]
name = "e0_fill_end"
patch = "tests/cases/e0_fill_end_fault.patch"
fails = "bench"

[[fault]]
name = "e0_capture"
patch = "tests/cases/e0_capture_fault.patch"
fails = "bench"

[[fault]]
name = "e0_id"
patch = "tests/cases/e0_id_fault.patch"
fails = "bench"

[[fault]]
name = "e0_commit_again"
patch = "tests/cases/e0_commit_again_fault.patch"
fails = "bench"
