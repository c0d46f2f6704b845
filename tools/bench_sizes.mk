# BENCH AT OTHER SIZES
# Receives per pass are accepted from 4 to 10, while sign-off judges the bench runs at the planned 8.
# The re-search test depends on the pass size, since the intake must hold a full pass besides the
# running one, so Poppy runs it at each size of BENCH_SIZES on a copy of the RTL with the package set
# to that size. A size passes only when the simulator exits 0 and the last line of its log is
# BENCH PASS, so a crash, a time-out or a missing line fails. Each size has a folder of its own, so
# that make -j runs them side by side. The file also runs on its own (make -f tools/bench_sizes.mk).
UXQ_ROOT ?= $(CURDIR)
UXQ_BUILD ?= $(UXQ_ROOT)/build
PYTHON ?= python3

BENCH_SIZES ?= 4 8
BENCH_SIZES_OUT := $(UXQ_BUILD)/bench_sizes
BENCH_SIZES_TEST := research_wait
BENCH_SIZES_SEED := 15
BENCH_SIZES_THREADS := 2
BENCH_SIZES_TIMEOUT := 600
BENCH_SIZE_TARGETS := $(addprefix bench-size-,$(BENCH_SIZES))

# Files in the order of design.json, the design's from the copy, then the SRAM and cell models and
# the bench.
define bench_sizes_files
import glob, json, sys
root, copy = sys.argv[1:]
design = json.load(open(root + "/design.json"))
names = [copy + "/" + name for name in design["files"]]
names += sorted(glob.glob(root + "/tb/models/*.sv"))
names += [root + "/" + name for name in design["bench"]["files"]]
print("\n".join(names))
endef
export bench_sizes_files

.PHONY: bench-sizes $(BENCH_SIZE_TARGETS)
bench-sizes: $(BENCH_SIZE_TARGETS)

$(BENCH_SIZE_TARGETS): bench-size-%:
	rm -rf $(BENCH_SIZES_OUT)/p$*
	mkdir -p $(BENCH_SIZES_OUT)/p$*/rtl
	cp $(UXQ_ROOT)/rtl/*.sv $(BENCH_SIZES_OUT)/p$*/rtl/
	sed -i 's/RECEIVES_PER_PASS = [0-9]*;/RECEIVES_PER_PASS = $*;/' $(BENCH_SIZES_OUT)/p$*/rtl/uxq_pkg.sv
	grep -q 'RECEIVES_PER_PASS = $*;' $(BENCH_SIZES_OUT)/p$*/rtl/uxq_pkg.sv
	$(PYTHON) -c "$$bench_sizes_files" $(UXQ_ROOT) $(BENCH_SIZES_OUT)/p$* > $(BENCH_SIZES_OUT)/p$*/files.f
	cd $(BENCH_SIZES_OUT)/p$* && timeout $(BENCH_SIZES_TIMEOUT) poppy sim -f files.f --top uxq_tb \
	  --timescale 1ns/1ps --threads $(BENCH_SIZES_THREADS) --build-threads $(BENCH_SIZES_THREADS) \
	  +test=$(BENCH_SIZES_TEST) +seed=$(BENCH_SIZES_SEED) > sim.log 2>&1; echo $$? > status.txt
	@grep -h '^$(BENCH_SIZES_TEST):' $(BENCH_SIZES_OUT)/p$*/sim.log || true
	@test "$$(cat $(BENCH_SIZES_OUT)/p$*/status.txt)" = 0 && test "$$(tail -n 1 $(BENCH_SIZES_OUT)/p$*/sim.log)" = "BENCH PASS" \
	  && echo "$(BENCH_SIZES_TEST) at $* receives per pass: BENCH PASS" \
	  || { echo "$(BENCH_SIZES_TEST) at $* receives per pass failed (status $$(cat $(BENCH_SIZES_OUT)/p$*/status.txt)), see $(BENCH_SIZES_OUT)/p$*/sim.log"; exit 1; }
