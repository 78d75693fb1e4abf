# ======================================================================
# eco_patch.mk    Revision 1.1 as an ECO on the 1.0 database
# ======================================================================

ECO_VARIANT  = eco1
ECO_CONFIG   = signoff/tme_eco1.toml
ECO_BUILD    = build/eco
ECO_SOURCE   = $(ECO_BUILD)/src
ECO_PATCHES  = $(wildcard eco/*.patch)

.PHONY: eco-source eco-bench eco-bench-on-1.0

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------
# rtl/, tb/, doc/ and design.json are copied and patched under
# build/eco/src; the checkout keeps revision 1.0. The copy's design.json
# is rewritten to name its own files, since sign-off reads paths from
# the project's root.

ECO_COPY_INPUTS = design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv doc/*.rst) $(ECO_PATCHES)

$(ECO_BUILD)/design.json: $(ECO_COPY_INPUTS)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb doc design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	sed -E 's#"((rtl|tb|doc)/[^"]*)"#"$(ECO_SOURCE)/\1"#g' $(ECO_SOURCE)/design.json > $@

eco-source: $(ECO_BUILD)/design.json

# ----------------------------------------------------------------------
# Bench of revision 1.1
# ----------------------------------------------------------------------

eco-bench: $(ECO_BUILD)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench \
		--out build/signoff/eco_bench

# The patched bench on the 1.0 RTL must fail its errors run, which holds
# the revision's directed case.
ECO_ON_BASE = $(ECO_BUILD)/design_rtl_1.0.json

eco-bench-on-1.0: $(ECO_BUILD)/design.json
	sed -E 's#"$(ECO_SOURCE)/(rtl/[^"]*)"#"\1"#g' $< > $(ECO_ON_BASE)
	! grep -q '"$(ECO_SOURCE)/rtl/' $(ECO_ON_BASE)
	-$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only design,bench -D eco_design=$(ECO_ON_BASE) \
		--out build/signoff/eco_bench_on_1.0 > $(ECO_BUILD)/bench_on_1.0.log 2>&1
	tail -4 $(ECO_BUILD)/bench_on_1.0.log
	grep -q '^FAIL  bench' $(ECO_BUILD)/bench_on_1.0.log
	jq -r '.checks.bench.items[] | select(.status != "pass") | .name' \
		build/signoff/eco_bench_on_1.0/report.json | tee $(ECO_BUILD)/bench_on_1.0.failed
	test "$$(cat $(ECO_BUILD)/bench_on_1.0.failed)" = "test=errors"
