# Test blocks built by the stock flow: R0 and the stock start of each

STAGE_RUNNER = python3 flow/stage.py
FIGURES = python3 flow/figures.py

.PHONY: imgpipe-reduced imgpipe-full imgpipe-full-figures imgpipe-reduced-figures

imgpipe-reduced:
	$(STAGE_RUNNER) imgpipe-reduced

imgpipe-full:
	$(STAGE_RUNNER) imgpipe-full

imgpipe-full-figures: imgpipe-full
	$(FIGURES) imgpipe-full signoff/imgpipe.toml --top imgpipe --strict

imgpipe-reduced-figures: imgpipe-reduced
	$(FIGURES) imgpipe-reduced signoff/imgpipe_reduced.toml --top imgpipe_reduced

# Antenna test block: R0 only, in CI's antenna lane
.PHONY: imgpipe-antenna
imgpipe-antenna:
	$(STAGE_RUNNER) --config flow/imgpipe_antenna/config.mk --build build/imgpipe-antenna --name imgpipe-antenna \
		--stages platform,synth,floorplan,place,cts,r0

# entropy: no macro, dense logic; routed by the same flow
.PHONY: entropy-full entropy-reduced entropy-full-figures entropy-reduced-figures
# The frozen R0 was routed with 3 cores, as in the period sweep; the detailed
# router's result depends on its thread count.
ENTROPY_CORES ?= 3
ENTROPY_VARIANT_CORES ?= 3

entropy-full:
	$(STAGE_RUNNER) --config flow/entropy/config.mk --build build/entropy-full --name entropy-full \
		--cores $(ENTROPY_CORES) --variant-cores $(ENTROPY_VARIANT_CORES)

entropy-reduced:
	$(STAGE_RUNNER) --config flow/entropy_reduced/config.mk --build build/entropy-reduced --name entropy-reduced

entropy-full-figures: entropy-full
	$(FIGURES) entropy-full signoff/entropy.toml --top entropy --strict

entropy-reduced-figures: entropy-reduced
	$(FIGURES) entropy-reduced signoff/entropy_reduced.toml --top entropy_reduced

# Netlist drop: the drop revision patched into imgpipe's clock tree database, then routed
.PHONY: imgpipe-drop imgpipe-drop-figures
imgpipe-drop:
	$(STAGE_RUNNER) imgpipe-full --stages platform,synth,floorplan,place,cts
	$(STAGE_RUNNER) imgpipe-drop

imgpipe-drop-figures: imgpipe-drop
	$(FIGURES) imgpipe-drop signoff/imgpipe_drop.toml --top imgpipe --strict

# Core period sweeps of entropy: R0 routed at each period side by side, each timed by signoff
.PHONY: entropy-full-sweep entropy-reduced-sweep
# The periods of the records: 3% steps from 10.67 ns, then 1% steps about the limit
ENTROPY_FULL_PERIODS ?= 10.67,10.35,10.04,9.74,9.64,9.55,9.45,9.36,9.26,9.17
ENTROPY_REDUCED_PERIODS ?= 9.5,9.22,8.94,8.67,8.58,8.5,8.41

entropy-full-sweep:
	python3 flow/sweep.py entropy-full --periods $(ENTROPY_FULL_PERIODS) --cores 3 --jobs 5

entropy-reduced-sweep:
	python3 flow/sweep.py entropy-reduced --periods $(ENTROPY_REDUCED_PERIODS) --cores 2
