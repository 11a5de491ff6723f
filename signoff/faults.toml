# Planted faults of the design review findings
# Each patch brings back one finding's failing case, and the named bench run must fail on it.

[[fault]]
name = "set_state_captured_before_update"
patch = "tests/faults/set_state_captured_before_update.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "match_keeps_freed_entry"
patch = "tests/faults/match_keeps_freed_entry.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "resident_miss_takes_victim"
patch = "tests/faults/resident_miss_takes_victim.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "pending_row_copy_not_updated"
patch = "tests/faults/pending_row_copy_not_updated.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "tag_write_never_withheld"
patch = "tests/faults/tag_write_never_withheld.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "tag_unwritten_entry_never_withheld"
patch = "tests/faults/tag_unwritten_entry_never_withheld.patch"
fails = "bench:run/test=stalls"

[[fault]]
name = "first_waiter_never_withheld"
patch = "tests/faults/first_waiter_never_withheld.patch"
fails = "bench:run/test=stalls"

[[fault]]
name = "waiter_slot_in_drain_bank"
patch = "tests/faults/waiter_slot_in_drain_bank.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "merge_ignores_fill_in_f2"
patch = "tests/faults/merge_ignores_fill_in_f2.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "way_unlocked_at_tag_write"
patch = "tests/faults/way_unlocked_at_tag_write.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "retry_holds_c"
patch = "tests/faults/retry_holds_c.patch"
fails = "bench:run/test=stalls"

[[fault]]
name = "buffered_fill_not_forwarded"
patch = "tests/faults/buffered_fill_not_forwarded.patch"
fails = "bench:run/test=random"

[[fault]]
name = "skid_full_still_ready"
patch = "tests/faults/skid_full_still_ready.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "data_macro_write_ors_old_word"
patch = "tests/faults/data_macro_write_ors_old_word.patch"
fails = "bench:run/test=random"

[[fault]]
name = "held_tag_row_misses_write"
patch = "tests/faults/held_tag_row_misses_write.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "stale_f1_dropped_and_received"
patch = "tests/faults/stale_f1_dropped_and_received.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "new_entry_matches_old_line"
patch = "tests/faults/new_entry_matches_old_line.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "allocation_bypass_lost_in_stall"
patch = "tests/faults/allocation_bypass_lost_in_stall.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "starved_drain_never_withheld"
patch = "tests/faults/starved_drain_never_withheld.patch"
fails = "bench:run/test=stalls"

[[fault]]
name = "first_waiter_deadline_ignored"
patch = "tests/faults/first_waiter_deadline_ignored.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "tag_match_ignores_lock_and_valid"
patch = "tests/faults/tag_match_ignores_lock_and_valid.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "retry_room_one_too_many"
patch = "tests/faults/retry_room_one_too_many.patch"
fails = "bench:run/test=stalls"

[[fault]]
name = "tag_withhold_misses_new_write"
patch = "tests/faults/tag_withhold_misses_new_write.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "starved_drain_withheld_once"
patch = "tests/faults/starved_drain_withheld_once.patch"
fails = "bench:run/test=stalls"

[[fault]]
name = "fill_accepted_before_miss_sent"
patch = "tests/faults/fill_accepted_before_miss_sent.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "dropped_fill_retries_load"
patch = "tests/faults/dropped_fill_retries_load.patch"
fails = "bench:run/test=directed"

[[fault]]
name = "replayed_waiter_read_early"
patch = "tests/faults/replayed_waiter_read_early.patch"
fails = "bench:run/test=random"

[[fault]]
name = "output_valids_reset_synchronously"
patch = "tests/faults/output_valids_reset_synchronously.patch"
fails = "bench:run/test=reset_core"
