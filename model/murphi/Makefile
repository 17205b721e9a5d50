# Murphi models of the lane cache and its messages

BUILD ?= ../../build/murphi
THREADS ?= 2
LIMIT ?= 300
MODELS := messages lookup

# planted faults, model:number, each of which must be found
FAULTS := messages:1 messages:2 messages:3 messages:4 messages:5 lookup:1 lookup:2 lookup:3 lookup:4 lookup:5

.PHONY: all faults clean
.SECONDARY:

all: $(MODELS:%=run-%)

$(BUILD):
	mkdir -p $@

# generate and compile each verifier
$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) --deadlock-detection stuck $< -o $@

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# run a verifier, print its verdict and state count, fail on an error or the time limit
run-%: $(BUILD)/%
	@echo "running $* (limit $(LIMIT) s)"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(BUILD)/$*.log); \
	if [ $$status -eq 124 ]; then verdict="TIMEOUT"; \
	elif [ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$*.log; then verdict="PASS"; \
	else verdict="FAIL"; fi; \
	echo "$* $$verdict states=$${states:-?} seconds=$$seconds"; \
	grep -m1 -A2 "^Status" $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*/  /'; \
	[ "$$verdict" = PASS ]

# build each planted fault and require the verifier to report an error
faults: | $(BUILD)
	@failed=0; \
	for entry in $(FAULTS); do \
	  model=$${entry%%:*}; fault=$${entry##*:}; name=$$model-fault$$fault; \
	  sed 's/^\(  FAULT : \)0;/\1'$$fault';/' $$model.m > $(BUILD)/$$name.m; \
	  rumur --threads $(THREADS) --deadlock-detection stuck $(BUILD)/$$name.m -o $(BUILD)/$$name.c > /dev/null \
	    && cc -O2 -mcx16 -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || { failed=1; continue; }; \
	  timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; status=$$?; \
	  message=$$(grep -m1 -iE "failed|violated|deadlock" $(BUILD)/$$name.log | sed 's/^[[:space:]]*//'); \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [ -n "$$message" ]; then \
	    echo "$$name found: $$message"; \
	  else \
	    echo "$$name MISSED (status $$status)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

clean:
	rm -f $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.log) \
	  $(BUILD)/*-fault*
