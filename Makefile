# alruba-fin: tests, test blocks and judged runs

PYTHON ?= python3
OPENROAD_PY = openroad -python -exit -no_init -no_splash
TOOL = $(PYTHON) -m alruba_fin
SIGNOFF = signoff run
export PYTHONPATH := $(CURDIR)

.PHONY: ci bench test-fast test-openroad dev-block full \
	imgpipe-reduced-fin imgpipe-full-fin imgpipe-reduced-judge imgpipe-full-judge

include flow/blocks.mk
include tests/faults/faults.mk

# CI: unit and specification tests, the reduced block end to end, planted faults
ci:
	@bash tests/ci_stages.sh

test-fast:
	$(PYTHON) -m pytest -q -p no:cacheprovider -m "not needs_openroad" tests/unit tests/spec tests/faults flow/test_flow.py flow/test_grounded_fill.py flow/test_drop.py

test-openroad: dev-block
	$(PYTHON) -m pytest -q -p no:cacheprovider -m "needs_openroad" tests/unit tests/spec flow/test_grounded_fill.py

# Reset domains of every design; all five are checked before the target fails
.PHONY: reset-domains
reset-domains:
	@status=0; for design in entropy entropy_reduced imgpipe imgpipe_reduced imgpipe_drop; do \
		$(PYTHON) flow/checks/reset_domains.py designs/$$design.json --work build/reset-domains/$$design || status=1; \
	done; exit $$status

# Smoke benches of the test blocks, through signoff's own Verilator run
bench:
	signoff run signoff/imgpipe_reduced.toml --only design,bench --out build/signoff-bench-reduced
	signoff run signoff/imgpipe.toml --only design,bench --out build/signoff-bench-full
	signoff run signoff/entropy_reduced.toml --only design,bench --out build/signoff-bench-entropy-reduced
	signoff run signoff/entropy.toml --only design,bench --out build/signoff-bench-entropy-full

dev-block:
	bash tests/cases/dev_gcd/build.sh

# Tool run, replay check and the coordinate-order script on a block's R0.
# Explicit rules, since make skips pattern rules for phony targets.
imgpipe-reduced-fin: imgpipe-reduced
	bash tests/finish_block.sh imgpipe-reduced

imgpipe-full-fin: imgpipe-full
	bash tests/finish_block.sh imgpipe-full

# Judged by other tools in fresh processes, then failed with the tool's exit status that
# finish_block.sh kept. Exits 3, 4 and 5 come with every output written, so the judge still
# prints all its rows first. The second argument is a status left to the judge alone.
define judge_finished
	@tool=$$(cat build/$(1)/fin.status 2>/dev/null) || { echo "$(1): build/$(1)/fin.status is missing"; exit 1; }; \
	judge=0; bash tests/judge_block.sh $(1) || judge=$$?; \
	case "$$tool" in \
	0$(if $(2),|$(2))) exit $$judge ;; \
	3|4|5) if [ $$judge = 0 ]; then echo "$(1): the judge passed, but alruba-fin exited $$tool"; \
		else echo "$(1): alruba-fin exited $$tool, and the judge failed with $$judge"; fi; \
		exit $$tool ;; \
	*) echo "$(1): build/$(1)/fin.status holds '$$tool', which no finished run exits with"; exit 1 ;; \
	esac
endef

# CI's reduced blocks leave exit 5 (a view inside the guard's margin) to the judge
imgpipe-reduced-judge:
	$(call judge_finished,imgpipe-reduced,5)

imgpipe-full-judge:
	$(call judge_finished,imgpipe-full)

# Antenna test block end to end: its R0 must break antenna rules, the finished block none
.PHONY: antenna-block
antenna-block:
	bash tests/antenna_block.sh

# entropy, the second test block
.PHONY: entropy-reduced-fin entropy-full-fin entropy-reduced-judge entropy-full-judge
entropy-reduced-fin: entropy-reduced
	bash tests/finish_block.sh entropy-reduced

entropy-full-fin: entropy-full
	bash tests/finish_block.sh entropy-full

entropy-reduced-judge:
	$(call judge_finished,entropy-reduced,5)

entropy-full-judge:
	$(call judge_finished,entropy-full)

# Netlist drop on imgpipe, full size only
.PHONY: imgpipe-drop-fin imgpipe-drop-judge
imgpipe-drop-fin: imgpipe-drop
	bash tests/finish_block.sh imgpipe-drop

imgpipe-drop-judge:
	$(call judge_finished,imgpipe-drop)

# Full size, outside CI: each block built, finished and judged
.PHONY: full-imgpipe full-entropy full-drop
# All three: the starts side by side, the tool runs one at a time, each judge beside the next run
full:
	bash tests/full_run.sh

full-imgpipe: imgpipe-full-figures imgpipe-full-fin
	$(call judge_finished,imgpipe-full)

full-entropy: entropy-full-figures entropy-full-fin
	$(call judge_finished,entropy-full)

# imgpipe's own change list must be refused on the drop's R0, so full-imgpipe comes first.
# The refusal goes before the judge, which may end the target with the tool's status.
full-drop: imgpipe-drop-figures imgpipe-drop-fin
	bash tests/drop_replay_refusal.sh
	$(call judge_finished,imgpipe-drop)
