BUILD   ?= ../build/formal
RUMUR   ?= rumur
CC      ?= gcc
THREADS ?= 4
LIMIT   ?= 300

RUMURFLAGS = --threads $(THREADS) --pack-state off --deadlock-detection stuck
CFLAGS     = -O2 -mcx16
MODELS     = messages bank_pipeline

# Each fault is a list of constant settings; the model must fail with them.
FAULTS = \
  messages:PLANT_R2_NO_PENDING=true \
  messages:PLANT_R3_WAY_REUSE=true \
  messages:PLANT_R4_FIXED_PRIORITY=true,STREAM=true,PORT_OPS=1 \
  messages:PLANT_FILL_PASSES_WB=true \
  messages:PLANT_LOOKUP_PASSES=true \
  messages:PLANT_TLINE_OP_NO_PARK=true \
  messages:PLANT_INV_DROPS_TLINE=true \
  messages:PLANT_EARLY_DONE=true \
  messages:PLANT_CLEAN_VICTIM=true \
  bank_pipeline:PLANT_R1_NO_WAIT=true \
  bank_pipeline:PLANT_NO_TAG_FORWARD=true \
  bank_pipeline:PLANT_NO_DIR_FORWARD=true \
  bank_pipeline:PLANT_R9_NO_RESERVE=true \
  bank_pipeline:PLANT_R9_FILL_AT_PARK=true \
  bank_pipeline:PLANT_FREE_AT_REISSUE=true

.PHONY: all faults clean

all: $(MODELS:%=$(BUILD)/%.pass)

# CHECK EACH MODEL
$(BUILD)/%.pass: %.m
	mkdir -p $(BUILD)
	rm -f $@
	$(RUMUR) $(RUMURFLAGS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; rc=$$?; \
	end=$$(date +%s); \
	states=$$(grep -E '^[[:space:]]+[0-9]+ states,' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//'); \
	echo "$*: rc $$rc, $$((end - start)) s, $$states"; \
	if [ $$rc -eq 124 ]; then echo "$*: FAIL, past $(LIMIT) s"; exit 1; fi; \
	if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -m1 -A2 'error trace for' $(BUILD)/$*.log; echo "$*: FAIL"; exit 1; fi
	touch $@

# PLANTED FAULTS
faults:
	mkdir -p $(BUILD)/faults
	rm -f $(BUILD)/faults/summary.txt
	status=0; \
	for fault in $(FAULTS); do \
	  model=$${fault%%:*}; settings=$${fault#*:}; name=$${settings%%=*}; \
	  dir=$(BUILD)/faults/$$name; mkdir -p $$dir; \
	  cp $$model.m $$dir/model.m; \
	  for setting in $$(echo $$settings | tr ',' ' '); do \
	    key=$${setting%%=*}; value=$${setting#*=}; \
	    grep -Eq "^ *$$key *:" $$dir/model.m || { echo "$$name: no constant $$key"; exit 1; }; \
	    sed -E -i "s/^( *$$key *: *)[^;]*;/\1$$value;/" $$dir/model.m; \
	  done; \
	  $(RUMUR) $(RUMURFLAGS) --output $$dir/model.c $$dir/model.m || exit 1; \
	  $(CC) $(CFLAGS) -o $$dir/model $$dir/model.c -lpthread || exit 1; \
	  timeout $(LIMIT) $$dir/model > $$dir/log 2>&1; rc=$$?; \
	  reason=$$(grep -m1 -A2 'error trace for' $$dir/log | tail -1 | sed 's/^[[:space:]]*//; s/[^ ]*model\.m:[0-9.-]*: //'); \
	  [ -n "$$reason" ] || reason=$$(grep -m1 'liveness property' $$dir/log | sed 's/^[[:space:]]*//'); \
	  steps=$$(grep -c '^Rule' $$dir/log); \
	  if [ $$rc -eq 1 ] && [ -n "$$reason" ]; then \
	    line="$$model $$name: caught in $$steps steps: $$reason"; \
	  else \
	    line="$$model $$name: NOT CAUGHT (rc $$rc)"; status=1; \
	  fi; \
	  echo "$$line" | tee -a $(BUILD)/faults/summary.txt; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)
