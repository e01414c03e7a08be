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

# Judged by other tools in fresh processes
imgpipe-reduced-judge:
	bash tests/judge_block.sh imgpipe-reduced

imgpipe-full-judge:
	bash tests/judge_block.sh imgpipe-full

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
	bash tests/judge_block.sh entropy-reduced

entropy-full-judge:
	bash tests/judge_block.sh entropy-full

# Netlist drop on imgpipe, full size only
.PHONY: imgpipe-drop-fin imgpipe-drop-judge
imgpipe-drop-fin: imgpipe-drop
	bash tests/finish_block.sh imgpipe-drop

imgpipe-drop-judge:
	bash tests/judge_block.sh imgpipe-drop

# Full size, outside CI: each block built, finished and judged
.PHONY: full-imgpipe full-entropy full-drop
full: full-imgpipe full-entropy full-drop

full-imgpipe: imgpipe-full-figures imgpipe-full-fin
	$(MAKE) imgpipe-full-judge

full-entropy: entropy-full-figures entropy-full-fin
	$(MAKE) entropy-full-judge

# imgpipe's own change list must be refused on the drop's R0, so full-imgpipe comes first.
full-drop: imgpipe-drop-figures imgpipe-drop-fin
	$(MAKE) imgpipe-drop-judge
	bash tests/drop_replay_refusal.sh
