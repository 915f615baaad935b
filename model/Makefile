BUILD ?= $(CURDIR)/../build/model
RUMUR ?= rumur
RUMURFLAGS = --threads 2 --deadlock-detection stuck
CC = cc
CFLAGS = -O2 -mcx16 -pthread

# the verifier exits nonzero on any error, and its log is kept
VERIFY = $< > $(BUILD)/$@.log 2>&1; status=$$?; grep -v "states explored\\|liveness constraints" $(BUILD)/$@.log | tail -n 8; exit $$status

.PHONY: all slots slots-narrow rob test vectors rob-without-reservation clean

all: slots slots-narrow rob

slots: $(BUILD)/slots
	$(VERIFY)

rob: $(BUILD)/rob
	$(VERIFY)

# One save and one reload a lane and in the stream unit, so that rule H6
# holds a queue head with three commands and the other queue's head passes it.
slots-narrow: $(BUILD)/slots_narrow
	$(VERIFY)

# expected to fail with a deadlock
rob-without-reservation: $(BUILD)/rob_without_reservation
	$(VERIFY)

# expected to fail for h1, h2, h4 and h5
slots-without-h%: $(BUILD)/slots_without_h%
	$(VERIFY)

$(BUILD):
	mkdir -p $@

$(BUILD)/rob_without_reservation.m: murphi/rob.m | $(BUILD)
	sed "s/RESERVE : true;/RESERVE : false;/" $< > $@

$(BUILD)/slots_narrow.m: murphi/slots.m | $(BUILD)
	sed "s/LANE_LIMIT : 2;/LANE_LIMIT : 1;/; s/STREAM_LIMIT : 2;/STREAM_LIMIT : 1;/" $< > $@

$(BUILD)/slots_without_h%.m: murphi/slots.m | $(BUILD)
	sed "s/OMIT : 0;/OMIT : $*;/" $< > $@

$(BUILD)/%.m: murphi/%.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

test:
	python3 -m pytest -q -p no:cacheprovider $(CURDIR)

vectors:
	python3 make_vectors.py

clean:
	rm -rf $(BUILD)
