.PHONY: bench-selftest

# the capture check of the ahb_reset run against a bridge that refuses a transfer sampled in the first
# three hclk edges after hresetn rises: one build of the bench with its fault hook, run once clean, which
# must pass, and once with the fault, which must fail with that check's message alone. A missing tool,
# a build error, a time-out or a log without its verdict fails the target.
BENCH_SELFTEST := build/verify/bench_selftest
BENCH_FAULT ?= bridge_refuse_after_reset
BENCH_MESSAGE := a transfer sampled in the first three edges after hresetn rises must be served
BENCH_BUILD_SECONDS ?= 1500
BENCH_RUN_SECONDS ?= 120
BENCH_JOBS ?= 2
VERILATOR ?= verilator

# the sign-off bench build's switches, with the optimizer off to keep the build short, since the runs
# take seconds either way
BENCH_VERILATOR := $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DBENCH_FAULTS \
  --x-initial unique --x-assign unique --output-split-cfuncs 1000 -j $(BENCH_JOBS) \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(BENCH_SELFTEST)/obj -o bench \
  -Itb -Irtl/lib -Irtl/arith -Irtl/part -Irtl/top

# the bench as the sign-off command builds it: kit models, the RTL, then the bench
BENCH_READ := import glob, json; design = json.load(open("design.json")); bench = design["bench"]
BENCH_TOP := $(BENCH_READ); print(bench["top"])
BENCH_PERIOD := $(BENCH_READ); print(design["clocks"][0]["period_ns"])
BENCH_FILES := $(BENCH_READ); print(" ".join(sorted(glob.glob("tb/models/*.v")) + design["files"] + bench["files"]))

comma := ,
BENCH_VERDICT := ^BENCH FAIL [1-9][0-9]* errors$(comma) first: .*$(BENCH_MESSAGE)$$

bench_log = $(BENCH_SELFTEST)/$(1).log
bench_run = timeout $(BENCH_RUN_SECONDS) $(BENCH_SELFTEST)/obj/bench +verilator+seed+1 +test=ahb_reset $(2) \
  +period_ns=$$(cat $(BENCH_SELFTEST)/period_ns) > $(call bench_log,$(1)) 2>&1; status=$$?; \
  test $$status -ne 124 || { echo "FAIL: the $(1) run took over $(BENCH_RUN_SECONDS) s"; exit 1; }; \
  test $$status -eq 0 || { tail -20 $(call bench_log,$(1)); echo "FAIL: the $(1) run stopped with exit $$status"; exit 1; }
bench_expect = grep -qE -- '$(2)' $(call bench_log,$(1)) || { grep -E '^(ERROR|NOTE|BENCH)' $(call bench_log,$(1)) | head -20; \
  echo "FAIL: the $(1) run does not say '$(2)'"; exit 1; }
bench_refuse = ! grep -qE -- '$(2)' $(call bench_log,$(1)) || { grep -E -m5 -- '$(2)' $(call bench_log,$(1)); \
  echo "FAIL: the $(1) run says '$(2)'"; exit 1; }

bench-selftest:
	rm -rf $(BENCH_SELFTEST)
	mkdir -p $(BENCH_SELFTEST)
	for tool in $(VERILATOR) python3 timeout make; do \
	  command -v $$tool > /dev/null || { echo "FAIL: $$tool is not installed"; exit 1; }; \
	done

	python3 -c '$(BENCH_TOP)' > $(BENCH_SELFTEST)/top && python3 -c '$(BENCH_PERIOD)' > $(BENCH_SELFTEST)/period_ns \
	  && python3 -c '$(BENCH_FILES)' > $(BENCH_SELFTEST)/files || { echo "FAIL: cannot read design.json"; exit 1; }
	MAKEFLAGS= timeout $(BENCH_BUILD_SECONDS) $(BENCH_VERILATOR) --top-module $$(cat $(BENCH_SELFTEST)/top) \
	  $$(cat $(BENCH_SELFTEST)/files) > $(BENCH_SELFTEST)/build.log 2>&1; status=$$?; \
	  test $$status -ne 124 || { echo "FAIL: the build took over $(BENCH_BUILD_SECONDS) s"; exit 1; }; \
	  test $$status -eq 0 || { grep -m5 '%Error' $(BENCH_SELFTEST)/build.log; tail -5 $(BENCH_SELFTEST)/build.log; \
	    echo "FAIL: the bench does not build (see $(BENCH_SELFTEST)/build.log)"; exit 1; }
	test -x $(BENCH_SELFTEST)/obj/bench || { echo "FAIL: the build left no program"; exit 1; }

	$(call bench_run,clean,)
	$(call bench_expect,clean,^BENCH PASS$$)
	$(call bench_expect,clean,^hresetn capture sweep: .* 0 broke a rule$$)
	$(call bench_refuse,clean,^BENCH FAIL|^ERROR|fault .* armed)
	@echo "clean: passes as expected"

	$(call bench_run,fault,+fault=$(BENCH_FAULT))
	$(call bench_expect,fault,^NOTE at .*: fault $(BENCH_FAULT) armed$$)
	$(call bench_expect,fault,$(BENCH_VERDICT))
	$(call bench_expect,fault,^hresetn capture sweep: .* [1-9][0-9]* broke a rule$$)
	$(call bench_refuse,fault,^BENCH PASS)
	others=$$(grep '^ERROR' $(call bench_log,fault) | grep -cvF -- '$(BENCH_MESSAGE)'); test "$$others" -eq 0 || { \
	  grep '^ERROR' $(call bench_log,fault) | grep -vF -- '$(BENCH_MESSAGE)' | head -5; \
	  echo "FAIL: the fault run fails $$others other checks too"; exit 1; }
	grep '^ERROR' $(call bench_log,fault) | head -2
	@echo "fault: fails as expected, $$(grep -c '^ERROR' $(call bench_log,fault)) errors, each the capture check's"
	@echo "bench selftest: PASS"
