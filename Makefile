SHELL := /bin/bash
.DEFAULT_GOAL := test

export TMPDIR := /tmp

include flow/flow.mk
include flow/top.mk

LEVELS = zsr_lane zsr_stream zsr_top
SIGNOFF = signoff run -j 4

.PHONY: test ci ci-flow model model-test vectors vectors-check lock bench mutants signoff clean
.PHONY: $(addprefix bench-,$(LEVELS)) $(addprefix mutants-,$(LEVELS))

# the README's test command
test: ci

ci: model-test vectors-check lock
	$(MAKE) -j 3 bench-zsr_lane bench-zsr_stream bench-zsr_top
	$(MAKE) mutants
	$(MAKE) ci-flow

# CI takes the partitions through placement, checking the global placement
# on the way, judges the placed databases, and synthesizes the top on views
# made from them. The keep-outs in front of the macros hold only once the
# cells are legalized, so the floorplan check reads the placed database.
ci-flow:
	$(MAKE) -j 2 lane-place stream-place
	$(MAKE) check-floorplan check-floorplan-bad
	$(MAKE) early-lane early-stream
	$(MAKE) lane-abstract stream-abstract
	$(MAKE) top-synth
	$(MAKE) early-top-synth

# reference model
model-test:
	python3 -m pytest -q -p no:cacheprovider model

vectors:
	python3 model/make_vectors.py

# The committed vectors must be what the model writes today.
vectors-check:
	rm -rf build/vectors
	python3 model/make_vectors.py build/vectors > /dev/null
	diff -r tb/vectors build/vectors

# Murphi models, outside CI
model:
	$(MAKE) -C model

# sign-off groups that need only the sources
lock:
	signoff lock

bench: $(addprefix bench-,$(LEVELS))

$(addprefix bench-,$(LEVELS)): bench-%:
	$(SIGNOFF) signoff/$*.toml --only lock,design,bench --out build/signoff/$*.bench

mutants:
	$(MAKE) -j 3 $(addprefix mutants-,$(LEVELS))

$(addprefix mutants-,$(LEVELS)): mutants-%:
	$(SIGNOFF) signoff/$*.toml --only mutants --out build/signoff/$*.mutants

# every check at every level, outside CI
signoff:
	for level in $(LEVELS); do \
	  $(SIGNOFF) signoff/$$level.toml || exit 1; \
	done

clean:
	rm -rf build/*
