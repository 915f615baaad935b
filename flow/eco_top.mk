# The top of the second revision: a patched copy of the repository that
# holds ECO 1 and ECO 2 together, read by signoff/zsr_top_eco.toml through
# a design file whose paths lead into it. The top's netlist and routed
# database are the base's, since neither ECO changes the partitions' pins.
ECO_TOP_HOME ?= $(ZSR_ROOT)/build/eco_top
ECO_TOP_SRC = $(ECO_TOP_HOME)/src
ECO_TOP_PATCHES ?= $(ECO1_PATCHES) $(ECO2_PATCHES)
ECO_TOP_PREFIX = $(patsubst $(ZSR_ROOT)/%,%,$(ECO_TOP_SRC))/

.PHONY: eco-top-src eco-top-signoff

# patched copy
eco-top-src:
	rm -rf $(ECO_TOP_HOME)
	mkdir -p $(ECO_TOP_SRC)
	cd $(ZSR_ROOT) && git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(ECO_TOP_SRC)
	for file in $(ECO_TOP_PATCHES); do \
	  patch -p1 -F0 -N --batch --no-backup-if-mismatch -d $(ECO_TOP_SRC) -i $$file || exit 1; \
	done
	cd $(ECO_TOP_SRC) && python3 model/make_vectors.py > /dev/null
	cd $(ECO_TOP_SRC) && python3 tests/cases/make_range_escape.py
	python3 -c "$$ECO_TOP_DESIGN" $(ZSR_ROOT)/design.json $(ECO_TOP_SRC)/tb/zsr_tb.sv $(ECO_TOP_PREFIX) \
	  > $(ECO_TOP_HOME)/zsr_top.json.new
	mv $(ECO_TOP_HOME)/zsr_top.json.new $(ECO_TOP_HOME)/zsr_top.json

# The base's design file with its sources, vectors and model read from the
# copy, and the runs of both ECOs added. A run that the copy's bench does
# not know stops the target, since the bench would only fail it later.
define ECO_TOP_DESIGN
import json, sys
design = json.load(open(sys.argv[1]))
bench_text = open(sys.argv[2]).read()
prefix = sys.argv[3]
for name in ["range_escape", "raw_blocks"]:
    if '"%s":' % name not in bench_text:
        sys.exit("FAIL eco-top-src: the patched bench has no %s run" % name)
design["files"] = [prefix + name for name in design["files"]]
bench = design["bench"]
bench["files"] = [prefix + name for name in bench["files"]]
bench["data"] = [prefix + name for name in bench["data"]]
runs = bench["plusargs"] + ["+test=range_escape", "+test=raw_blocks"]
bench["plusargs"] = [run + " +data=" + prefix for run in runs]
design["spec"] = prefix + design["spec"]
design["model"] = prefix + design["model"]
print(json.dumps(design, indent=2))
endef
export ECO_TOP_DESIGN

# sign-off of the top on the partitions of the second revision
eco-top-signoff: eco-top-src
	$(SIGNOFF) signoff/zsr_top_eco.toml --record --out build/signoff/zsr_top_eco
