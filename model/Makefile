# Murphi models

MODELS := rfa_messages rfa_counting
BUILD ?= ../build/model
THREADS ?= 4
LIMIT ?= 300
CASES ?= ../tests/cases/cases.txt

RUMUR ?= rumur
RUMURFLAGS ?= --threads $(THREADS) --colour off --pack-state off
CC ?= cc
CFLAGS ?= -O2 -mcx16

.PHONY: all cases clean $(MODELS:%=check-%)
all: $(MODELS:%=check-%) cases

$(BUILD):
	mkdir -p $@

# generate the verifier
$(BUILD)/%.c: %.m | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur not found (apt-get install -y rumur)"; exit 1; }
	@echo "model: generating $*"
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	@echo "model: compiling $*"
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A verifier that is stopped by the time limit has not finished, so it fails.
$(MODELS:%=check-%): check-%: $(BUILD)/%
	@echo "model: checking $* (limit $(LIMIT) s)"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	finish=$$(date +%s); \
	grep -A3 "^Status:" $(BUILD)/$*.log | sed -n 's/^[[:space:]]*\(.\)/  \1/p'; \
	grep -A2 "^State Space Explored:" $(BUILD)/$*.log | sed -n 's/^[[:space:]]*\([0-9]\)/  \1/p'; \
	if [ $$status -eq 124 ]; then echo "model: $* FAILED, not finished in $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "model: $* FAILED, see $(BUILD)/$*.log"; exit 1; fi; \
	echo "model: $* passed in $$((finish - start)) s"

# Each case patches a copy of a model, and its verifier must stop on the
# expected error. A case that shows no error fails unless the table lists it
# as a miss.
cases: | $(BUILD)
	@RUMUR="$(RUMUR)" RUMURFLAGS="$(RUMURFLAGS)" CC="$(CC)" CFLAGS="$(CFLAGS)" \
	  ./check_cases.sh $(CASES) $(BUILD)/cases

clean:
	rm -f $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.log)
	rm -rf $(BUILD)/cases
