# Shetland-TLR top-level coverage exclusions

[[coverage.exclude]]
module = "tiler_counters"
text = ["default: count_next[1] = count_plus_three"]
reason = "prims_finished is the sum of two one-bit events from the dispatcher, a last job issued and an empty box taken, so it never reaches 3"
