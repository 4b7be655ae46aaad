# RELEASE 1.2 BASE
# A metal-only release keeps the base layers of release 1.2, so its start database is built from release
# 1.2's own RTL and flow, taken from its commit, in a folder of its own. The digests of run R13's database
# then show that the rebuild is the released one.
BASE_COMMIT := 94c2df9d52ef5327fd191c7f589df1a821a7e4ee
BASE_SOURCE := build/base
BASE_BUILD := $(BASE_SOURCE)/build/vdec_chip
BASE_DIGESTS := runs/r13_final.sha256

.PHONY: base base-place base-place-digest base-digest base-flow

# git archive gives every file the commit's date, so a fresh extraction leaves the stages built from an
# earlier one up to date. A shallow checkout fetches the commit first.
$(BASE_SOURCE)/release.commit:
	rm -rf $(BASE_SOURCE).new
	mkdir -p $(BASE_SOURCE).new
	git cat-file -e $(BASE_COMMIT)^{commit} 2> /dev/null || git fetch --quiet origin $(BASE_COMMIT)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE).new
	mkdir -p $(BASE_SOURCE)
	cp -a $(BASE_SOURCE).new/. $(BASE_SOURCE)/
	rm -rf $(BASE_SOURCE).new
	echo $(BASE_COMMIT) > $@

# The ECO needs the database alone, so the base stops before the GDS and the timing reports.
.PHONY: base-flow
base-flow: $(BASE_SOURCE)/release.commit
	test "$$(cat $<)" = $(BASE_COMMIT)
	$(MAKE) -C $(BASE_SOURCE) build/vdec_chip/6_final.def THREADS=8

base-place: $(BASE_SOURCE)/release.commit
	$(MAKE) -C $(BASE_SOURCE) build/vdec_chip/3_place.odb THREADS=8

# CI rebuilds the base through placement, and its netlist and placement must equal run R13's.
base-place-digest: base-place
	cd $(BASE_BUILD) && grep -E ' (1_synth\.v|3_place\.odb)$$' $(CURDIR)/$(BASE_DIGESTS) | sha256sum --check

base-digest: base-flow
	cd $(BASE_BUILD) && sha256sum --check $(CURDIR)/$(BASE_DIGESTS)

base: base-digest
