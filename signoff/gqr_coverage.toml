# coverage exclusions, each with its reason

# cache sweep
[[coverage.exclude]]
module = "gqr_cache_sweep"
text = ["if (!inv_start) begin"]
reason = """The register file drops inv_start on the same edge that moves the sweep from DONE to RELEASE, so RELEASE \
always sees it low and returns to IDLE at once."""

[[coverage.exclude]]
module = "gqr_cache_sweep"
text = ["default: begin"]
reason = "All eleven states are named in the case, and no input leads to one of the five unused codes."

# memory test
[[coverage.exclude]]
module = "gqr_mbist"
text = ["end else if (mismatch) begin"]
reason = """A compare fails only on a memory fault. The memory models have none, and the only other way to corrupt a \
read word is to raise test_mode or scan_en during the test, which a functional run never does."""
