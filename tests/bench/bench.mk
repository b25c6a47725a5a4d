# Locked testbench's frame-count run at several decoder periods

FRAMECNT_BENCH = $(BUILD)/framecnt
FRAMECNT_PLUSARGS = +test=framecnt +seed=9
LOCKED_BENCH = $(PYTHON) tests/bench/run_locked.py --design grade/design.json --sim "$(BENCH_SIM_CMD)" \
  --plusargs "$(FRAMECNT_PLUSARGS)"

# Periods whose ratios to the 5,000 ps apb_clk period have different fractional parts
# (8.000, 7.752, 7.496, 7.246 and 7.052), so that the sweep meets each way in which the
# clk edges of one apb_clk period change from one period to the next
FRAMECNT_PERIODS = 0.625 0.645 0.667 0.690 0.709

.PHONY: framecnt-periods framecnt-periods-broken

framecnt-periods: eco-src
	@failed=0; \
	for period in $(FRAMECNT_PERIODS); do \
	  echo "$@: $(FRAMECNT_PLUSARGS) at $$period ns on the patched RTL"; \
	  $(LOCKED_BENCH) --period $$period --out $(FRAMECNT_BENCH)/$$period > $(FRAMECNT_BENCH)_$$period.log 2>&1; \
	  grep "^bench: [0-9]* x \|^bench: PASS\|^bench: FAIL" $(FRAMECNT_BENCH)_$$period.log || failed=1; \
	  grep -q "^bench: PASS" $(FRAMECNT_BENCH)_$$period.log || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$@: FAIL"; exit 1; fi; \
	echo "$@: PASS at $(FRAMECNT_PERIODS) ns"

# Copies of the patched RTL with the count taken one edge late or the clear one edge
# early must fail in the sweep at 645 and at 709 ps
FRAMECNT_LATE = scd_config.sv::assign count_step = frame_done & ~write_seen;::logic frame_done_late; \
  always_ff @(posedge clk) frame_done_late <= frame_done; assign count_step = frame_done_late & ~write_seen;
FRAMECNT_EARLY = scd_config.sv::assign framecnt_write = access_pending & access_write & framecnt_select;::assign \
  framecnt_write = access_start & request_write & (request_address == 3);

framecnt-periods-broken: eco-src
	@mkdir -p $(FRAMECNT_BENCH)
	@failed=0; \
	for fault in late early; do \
	  if [ $$fault = late ]; then edit='$(FRAMECNT_LATE)'; else edit='$(FRAMECNT_EARLY)'; fi; \
	  for period in 0.645 0.709; do \
	    log=$(FRAMECNT_BENCH)/broken_$${fault}_$$period.log; \
	    echo "$@: the count's $$fault copy at $$period ns, log in $$log"; \
	    if $(LOCKED_BENCH) --period $$period --edit "$$edit" --out $(FRAMECNT_BENCH)/broken_$${fault}_$$period > $$log 2>&1; \
	      then echo "$@: the $$fault copy passed at $$period ns"; failed=1; continue; fi; \
	    grep "^bench: [0-9]* x " $$log || true; \
	    if ! grep -q "^bench: FAIL .*: the bench failed with" $$log; then \
	      tail -n 3 $$log; echo "$@: the $$fault copy gave no verdict at $$period ns"; failed=1; \
	    elif ! grep -q "^bench: [0-9]* x framecnt: a FRAMECNT .* taken .* edges after the frame's event" $$log; then \
	      echo "$@: the $$fault copy failed at $$period ns, but not in the sweep"; failed=1; \
	    fi; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$@: FAIL"; exit 1; fi; \
	echo "$@: PASS, both copies fail in the sweep at 645 and 709 ps"
