# The top of the second revision: a patched copy of the repository that
# holds ECO 1 and ECO 2 together, read by signoff/zsr_top_eco.toml through
# a design file whose paths lead into it. The top's netlist and routed
# database are the base's, since neither ECO changes the partitions' pins.
ECO_TOP_HOME ?= $(ZSR_ROOT)/build/eco_top
ECO_TOP_SRC = $(ECO_TOP_HOME)/src
ECO_TOP_PATCHES ?= $(ECO1_PATCHES) $(ECO2_PATCHES) $(ZSR_ROOT)/eco/top/bench.patch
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
	python3 -c "$$ECO_TOP_DESIGN" $(ZSR_ROOT)/design.json $(ECO_TOP_SRC)/tb $(ECO_TOP_PREFIX) \
	  > $(ECO_TOP_HOME)/zsr_top.json.new
	mv $(ECO_TOP_HOME)/zsr_top.json.new $(ECO_TOP_HOME)/zsr_top.json

# The base's design file with its sources, vectors and model read from the
# copy. The top's bench holds at most 12 runs, so the ECOs' own runs are not
# added: eco/top/bench.patch folds ECO 1's range-escape sequence into the
# dense run and ECO 2's raw-block sequence into the register run, each
# first in its run. It also clears the bench's copies of the beat registers
# in a core reset, since the register run now reads them after the raw-block
# sequence's reset. A host run that is missing from the design file, or that
# no longer calls its sequence, stops the target, since the ECO would go
# unchecked at the top.
define ECO_TOP_DESIGN
import glob, json, re, sys
design = json.load(open(sys.argv[1]))
bench_text = "".join(open(name).read() for name in sorted(glob.glob(sys.argv[2] + "/*.sv*")))
prefix = sys.argv[3]
bench = design["bench"]
folded = [("dense", "test_dense", "test_range_escape"), ("apb", "test_apb", "test_raw_blocks")]
for run, host, sequence in folded:
    if "+test=" + run not in bench["plusargs"]:
        sys.exit("FAIL eco-top-src: the top's design file has no %s run to hold %s" % (run, sequence))
    body = re.search(r"task automatic %s\(.*?\n  endtask" % host, bench_text, re.S)
    if not body or not re.search(r"^ *%s\(\);" % sequence, body.group(0), re.M):
        sys.exit("FAIL eco-top-src: the patched bench's %s run does not call %s" % (run, sequence))
    if not re.search(r"task automatic %s\(" % sequence, bench_text):
        sys.exit("FAIL eco-top-src: the patched bench has no task %s" % sequence)
design["files"] = [prefix + name for name in design["files"]]
bench["files"] = [prefix + name for name in bench["files"]]
bench["data"] = [prefix + name for name in bench["data"]]
bench["plusargs"] = [run + " +data=" + prefix for run in bench["plusargs"]]
design["spec"] = prefix + design["spec"]
design["model"] = prefix + design["model"]
print(json.dumps(design, indent=2))
endef
export ECO_TOP_DESIGN

# sign-off of the top on the partitions of the second revision
eco-top-signoff: eco-top-src
	$(SIGNOFF) signoff/zsr_top_eco.toml --record --out build/signoff/zsr_top_eco
