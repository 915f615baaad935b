# The AXI output slices of the stream unit against the skid slices that
# they replaced (tests/formal/reference_*.v): the same ports cycle by cycle
# from reset, over a bounded depth that reaches every state of the pointers
# and counts.
FORMAL_OUT = build/formal

.PHONY: slice-equiv slice-equiv-bad

slice-equiv:
	mkdir -p $(FORMAL_OUT)
	cd $(ZSR_ROOT) && sby -f tests/formal/slice.sby -d $(FORMAL_OUT)/slice > $(FORMAL_OUT)/slice.log 2>&1 || { tail -5 $(FORMAL_OUT)/slice.log; exit 1; }
	cd $(ZSR_ROOT) && sby -f tests/formal/w_slice.sby -d $(FORMAL_OUT)/w_slice > $(FORMAL_OUT)/w_slice.log 2>&1 || { tail -5 $(FORMAL_OUT)/w_slice.log; exit 1; }
	@echo "PASS slice-equiv: both slices match their reference to a depth of 14 cycles"

# a W slice whose read pointer never wraps must fail
slice-equiv-bad:
	rm -rf $(FORMAL_OUT)/bad && mkdir -p $(FORMAL_OUT)/bad/tests/formal $(FORMAL_OUT)/bad/rtl/stream
	cp tests/formal/reference_w_slice.v tests/formal/w_slice_miter.sv tests/formal/w_slice.sby $(FORMAL_OUT)/bad/tests/formal/
	sed 's/read_pointer == 2.d2 ? 2.d0 : read_pointer + 2.d1/read_pointer + 2'"'"'d1/' rtl/stream/zsr_stream_w_slice.v > $(FORMAL_OUT)/bad/rtl/stream/zsr_stream_w_slice.v
	! cmp -s rtl/stream/zsr_stream_w_slice.v $(FORMAL_OUT)/bad/rtl/stream/zsr_stream_w_slice.v
	! (cd $(FORMAL_OUT)/bad && sby -f tests/formal/w_slice.sby -d run) > $(FORMAL_OUT)/bad/w_slice.log 2>&1
	grep -q "DONE (FAIL" $(FORMAL_OUT)/bad/w_slice.log
	@echo "slice-equiv-bad: the broken W slice failed, as it must"
