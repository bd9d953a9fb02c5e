# the saturation count's adder trees, in a bank, in a slice and at the top
[[fault]]
name = "sat_lane_pair"
patch = "tests/cases/sat_lane_pair_fault.patch"
fails = "bench"

[[fault]]
name = "sat_bank_pair"
patch = "tests/cases/sat_bank_pair_fault.patch"
fails = "bench"

[[fault]]
name = "sat_slice_pair"
patch = "tests/cases/sat_slice_pair_fault.patch"
fails = "bench"
