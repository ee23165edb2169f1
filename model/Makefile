BUILD ?= ../build/model
CASES ?= ../tests/cases
CC ?= cc
CFLAGS ?= -O2 -std=c99 -Wall -Wextra -pedantic
CPPFLAGS += -D_POSIX_C_SOURCE=200809L

LIBRARY = rdoq.c rdoq_io.c
HEADERS = rdoq.h rdoq_io.h

.PHONY: all test cases check-cases clean

all: $(BUILD)/rdoq_test $(BUILD)/rdoq_run $(BUILD)/rdoq_cases

$(BUILD):
	mkdir -p $@

$(BUILD)/%: %.c $(LIBRARY) $(HEADERS) | $(BUILD)
	$(CC) $(CPPFLAGS) $(CFLAGS) -o $@ $< $(LIBRARY)

test: $(BUILD)/rdoq_test
	$(BUILD)/rdoq_test

cases: $(BUILD)/rdoq_cases
	$(BUILD)/rdoq_cases $(CASES) 8
	$(BUILD)/rdoq_cases $(CASES)/lanes4 4

# the committed cases must match what the model makes now
check-cases: $(BUILD)/rdoq_cases
	rm -rf $(BUILD)/cases
	$(BUILD)/rdoq_cases $(BUILD)/cases 8 > /dev/null
	$(BUILD)/rdoq_cases $(BUILD)/cases/lanes4 4 > /dev/null
	diff -r -x README.rst -x "*.tcl" -x "*.py" -x "*.sdc" $(CASES) $(BUILD)/cases

clean:
	rm -rf $(BUILD)
