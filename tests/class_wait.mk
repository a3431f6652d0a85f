# Class wait bench build and runs

CLASS_WAIT_DIR ?= build/class_wait
CLASS_WAIT_JOBS ?= 4
CLASS_WAIT_SEEDS ?= 4
CLASS_WAIT_TIMEOUT ?= 60
CLASS_WAIT_TESTS ?= cap_wait_query map_writes_fill hold_across_classes one_send_per_wait busy_port older_waiters ignore_stop full_park_wait two_capped window_queries

CLASS_WAIT_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CLASS_WAIT_SOURCES := tb/sf_tb_model.sv tests/sf_class_wait_tb.sv
CLASS_WAIT_MODELS := $(wildcard tb/sram/*.v) $(wildcard tb/cells/*.v)
CLASS_WAIT_BINARY := $(CLASS_WAIT_DIR)/Vsf_class_wait_tb

.PHONY: class-wait class-wait-build

class-wait-build: $(CLASS_WAIT_BINARY)

$(CLASS_WAIT_BINARY): $(CLASS_WAIT_RTL) $(CLASS_WAIT_SOURCES) $(CLASS_WAIT_MODELS)
	mkdir -p $(CLASS_WAIT_DIR)
	verilator --binary --timing -O2 -j $(CLASS_WAIT_JOBS) --output-split 20000 --output-split-cfuncs 2000 \
	    -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps --top-module sf_class_wait_tb \
	    -Mdir $(CLASS_WAIT_DIR)/obj -o $(abspath $(CLASS_WAIT_BINARY)) \
	    $(CLASS_WAIT_MODELS) $(CLASS_WAIT_RTL) $(CLASS_WAIT_SOURCES)

class-wait: $(CLASS_WAIT_BINARY)
	@status=0; \
	for test in $(CLASS_WAIT_TESTS); do \
	    echo "$$test: running"; \
	    start=$$(date +%s.%N); \
	    timeout $(CLASS_WAIT_TIMEOUT) $(CLASS_WAIT_BINARY) +test=$$test +seeds=$(CLASS_WAIT_SEEDS) > $(CLASS_WAIT_DIR)/$$test.log 2>&1; \
	    code=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc -l); \
	    last=$$(grep -v '^- ' $(CLASS_WAIT_DIR)/$$test.log | tail -n 1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(CLASS_WAIT_DIR)/$$test.log; then \
	        printf "%-20s pass  %6.2f s\n" $$test $$seconds; \
	    else \
	        printf "%-20s FAIL  %6.2f s  (exit %s, last line: %s)\n" $$test $$seconds $$code "$$last"; \
	        grep -m 8 'BENCH FAIL' $(CLASS_WAIT_DIR)/$$test.log || true; \
	        status=1; \
	    fi; \
	    grep '^FIGURE' $(CLASS_WAIT_DIR)/$$test.log || true; \
	done; \
	exit $$status
