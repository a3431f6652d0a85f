# Class stop bench build and runs

CLASS_STOP_DIR ?= build/class_stop
CLASS_STOP_JOBS ?= 4
CLASS_STOP_TESTS ?= held_line_query capped_shared_sets free_send_token waiter_slots age_order

CLASS_STOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CLASS_STOP_SOURCES := tb/sf_tb_model.sv tests/sf_class_stop_tb.sv
CLASS_STOP_MODELS := $(wildcard tb/sram/*.v) $(wildcard tb/cells/*.v)
CLASS_STOP_BINARY := $(CLASS_STOP_DIR)/Vsf_class_stop_tb

.PHONY: class-stop class-stop-build

class-stop-build: $(CLASS_STOP_BINARY)

$(CLASS_STOP_BINARY): $(CLASS_STOP_RTL) $(CLASS_STOP_SOURCES) $(CLASS_STOP_MODELS)
	mkdir -p $(CLASS_STOP_DIR)
	verilator --binary --timing -O2 -j $(CLASS_STOP_JOBS) --output-split 20000 --output-split-cfuncs 2000 \
	    -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps --top-module sf_class_stop_tb \
	    -Mdir $(CLASS_STOP_DIR)/obj -o $(abspath $(CLASS_STOP_BINARY)) \
	    $(CLASS_STOP_MODELS) $(CLASS_STOP_RTL) $(CLASS_STOP_SOURCES)

class-stop: $(CLASS_STOP_BINARY)
	@status=0; \
	for test in $(CLASS_STOP_TESTS); do \
	    start=$$(date +%s.%N); \
	    timeout 120 $(CLASS_STOP_BINARY) +test=$$test > $(CLASS_STOP_DIR)/$$test.log 2>&1; \
	    code=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc -l); \
	    last=$$(grep -v '^- ' $(CLASS_STOP_DIR)/$$test.log | tail -n 1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(CLASS_STOP_DIR)/$$test.log; then \
	        printf "%-20s pass  %6.2f s\n" $$test $$seconds; \
	    else \
	        printf "%-20s FAIL  %6.2f s  (exit %s, last line: %s)\n" $$test $$seconds $$code "$$last"; \
	        grep -m 8 'BENCH FAIL' $(CLASS_STOP_DIR)/$$test.log || true; \
	        status=1; \
	    fi; \
	    grep '^FIGURE' $(CLASS_STOP_DIR)/$$test.log || true; \
	done; \
	exit $$status
