# D1's READ clamp and ID, which a random draw of mutants seldom reaches
[[fault]]
name = "d1_compare"
patch = "tests/cases/d1_compare_fault.patch"
fails = "bench"

[[fault]]
name = "d1_replace"
patch = "tests/cases/d1_replace_fault.patch"
fails = "bench"

[[fault]]
name = "d1_lane"
patch = "tests/cases/d1_lane_fault.patch"
fails = "bench"

[[fault]]
name = "d1_id"
patch = "tests/cases/d1_id_fault.patch"
fails = "bench"
