[[fault]]
name = "rtl-never-set-proof"
patch = "tests/faults/err_lost/rtl-never-set.patch"
build = "make eco-source"
command = "make eco-formal"
says = "err_lost_every_edge.sby ended FAIL"

[[fault]]
name = "rtl-set-at-limit-proof"
patch = "tests/faults/err_lost/rtl-set-at-limit.patch"
build = "make eco-source"
command = "make eco-formal"
says = "err_lost_every_edge.sby ended FAIL"

[[fault]]
name = "rtl-clear-ignored-proof"
patch = "tests/faults/err_lost/rtl-clear-ignored.patch"
build = "make eco-source"
command = "make eco-formal"
says = "err_lost_clear.sby ended FAIL"

[[fault]]
name = "rtl-write-ignored-proof"
patch = "tests/faults/err_lost/rtl-write-ignored.patch"
build = "make eco-source"
command = "make eco-formal"
says = "err_lost_clear.sby ended FAIL"

[[fault]]
name = "rtl-write-bit-5-proof"
patch = "tests/faults/err_lost/rtl-write-bit-5.patch"
build = "make eco-source"
command = "make eco-formal"
says = "err_lost_every_edge.sby ended FAIL"

[[fault]]
name = "rtl-clear-wins-proof"
patch = "tests/faults/err_lost/rtl-clear-wins.patch"
build = "make eco-source"
command = "make eco-formal"
says = "err_lost_clear.sby ended FAIL"

[[fault]]
name = "rtl-start-clears-proof"
patch = "tests/faults/err_lost/rtl-start-clears.patch"
build = "make eco-source"
command = "make eco-formal"
says = "err_lost_start.sby ended FAIL"

[[fault]]
name = "rtl-reset-keeps-proof"
patch = "tests/faults/err_lost/rtl-reset-keeps.patch"
build = "make eco-source"
command = "make eco-formal"
says = "err_lost_every_edge.sby ended FAIL"

[[fault]]
name = "rtl-read-after-set-proof"
patch = "tests/faults/err_lost/rtl-read-after-set.patch"
build = "make eco-source"
command = "make eco-formal"
says = "err_lost_read.sby ended FAIL"

[[fault]]
name = "rtl-wrong-bit-proof"
patch = "tests/faults/err_lost/rtl-wrong-bit.patch"
build = "make eco-source"
command = "make eco-formal"
says = "err_lost_read.sby ended FAIL"

[[fault]]
name = "rtl-clear-wins-cover"
patch = "tests/faults/err_lost/rtl-clear-wins.patch"
build = "make eco-source"
command = "make eco-formal"
says = "err_lost_cover.sby ended FAIL"

[[fault]]
name = "rtl-read-after-set-cover"
patch = "tests/faults/err_lost/rtl-read-after-set.patch"
build = "make eco-source"
command = "make eco-formal"
says = "err_lost_cover.sby ended FAIL"

[[fault]]
name = "rtl-never-set"
patch = "tests/faults/err_lost/rtl-never-set.patch"
build = "make eco-source"
fails = "bench:run/test=framing"

[[fault]]
name = "rtl-revision-two"
patch = "tests/faults/err_lost/rtl-revision-two.patch"
build = "make eco-source"
fails = "bench:run/test=regs"

[[fault]]
name = "rtl-set-at-limit"
patch = "tests/faults/err_lost/rtl-set-at-limit.patch"
build = "make eco-source"
fails = "bench:run/test=framing"
release = true

[[fault]]
name = "rtl-clear-ignored"
patch = "tests/faults/err_lost/rtl-clear-ignored.patch"
build = "make eco-source"
fails = "bench:run/test=framing"
release = true

[[fault]]
name = "rtl-write-ignored"
patch = "tests/faults/err_lost/rtl-write-ignored.patch"
build = "make eco-source"
fails = "bench:run/test=framing"
release = true

[[fault]]
name = "rtl-write-bit-5"
patch = "tests/faults/err_lost/rtl-write-bit-5.patch"
build = "make eco-source"
fails = "bench:run/test=framing"
release = true

[[fault]]
name = "rtl-start-clears"
patch = "tests/faults/err_lost/rtl-start-clears.patch"
build = "make eco-source"
fails = "bench:run/test=framing"
release = true

[[fault]]
name = "rtl-reset-keeps"
patch = "tests/faults/err_lost/rtl-reset-keeps.patch"
build = "make eco-source"
fails = "bench:run/test=framing"
release = true

[[fault]]
name = "rtl-wrong-bit"
patch = "tests/faults/err_lost/rtl-wrong-bit.patch"
build = "make eco-source"
fails = "bench:run/test=framing"
release = true

[[fault]]
name = "rtl-revision-two-12"
patch = "tests/faults/err_lost/rtl-revision-two.patch"
build = "make eco-source"
command = "make eco-bench12"
says = "ID read 5a0d020c"
release = true

[[fault]]
name = "model-never-set"
patch = "tests/faults/err_lost/model-never-set.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_set_by_the_first_uncounted_event"
says = "FAILED tests/test_model.py::test_err_lost_set_by_the_first_uncounted_event"

[[fault]]
name = "model-set-at-limit"
patch = "tests/faults/err_lost/model-set-at-limit.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_not_set_by_reaching_the_limit"
says = "FAILED tests/test_model.py::test_err_lost_not_set_by_reaching_the_limit"

[[fault]]
name = "model-stream-at-limit"
patch = "tests/faults/err_lost/model-stream-at-limit.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_not_set_by_reaching_the_limit"
says = "FAILED tests/test_model.py::test_err_lost_not_set_by_reaching_the_limit"

[[fault]]
name = "model-not-sticky"
patch = "tests/faults/err_lost/model-not-sticky.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_sticks"
says = "FAILED tests/test_model.py::test_err_lost_sticks"

[[fault]]
name = "model-clear-ignored"
patch = "tests/faults/err_lost/model-clear-ignored.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_cleared_by_clear"
says = "FAILED tests/test_model.py::test_err_lost_cleared_by_clear"

[[fault]]
name = "model-write-ignored"
patch = "tests/faults/err_lost/model-write-ignored.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_cleared_by_a_write_of_one"
says = "FAILED tests/test_model.py::test_err_lost_cleared_by_a_write_of_one"

[[fault]]
name = "model-any-write-clears"
patch = "tests/faults/err_lost/model-any-write-clears.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_kept_by_writes_of_other_bits"
says = "FAILED tests/test_model.py::test_err_lost_kept_by_writes_of_other_bits"

[[fault]]
name = "model-clear-wins"
patch = "tests/faults/err_lost/model-clear-wins.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_set_wins_over_a_clear"
says = "FAILED tests/test_model.py::test_err_lost_set_wins_over_a_clear"

[[fault]]
name = "model-start-clears"
patch = "tests/faults/err_lost/model-start-clears.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_kept_by_start"
says = "FAILED tests/test_model.py::test_err_lost_kept_by_start"

[[fault]]
name = "model-start-hides-set"
patch = "tests/faults/err_lost/model-start-hides-set.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_set_at_the_edge_of_start"
says = "FAILED tests/test_model.py::test_err_lost_set_at_the_edge_of_start"

[[fault]]
name = "model-reset-keeps"
patch = "tests/faults/err_lost/model-reset-keeps.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_cleared_by_reset"
says = "FAILED tests/test_model.py::test_err_lost_cleared_by_reset"

[[fault]]
name = "model-read-after-set"
patch = "tests/faults/err_lost/model-read-after-set.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_read_at_a_set"
says = "FAILED tests/test_model.py::test_err_lost_read_at_a_set"

[[fault]]
name = "model-wrong-bit"
patch = "tests/faults/err_lost/model-wrong-bit.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_cleared_by_a_write_of_one"
says = "FAILED tests/test_model.py::test_err_lost_cleared_by_a_write_of_one"

[[fault]]
name = "model-revision-two"
patch = "tests/faults/err_lost/model-revision-two.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_id"
says = "FAILED tests/test_model.py::test_id"
