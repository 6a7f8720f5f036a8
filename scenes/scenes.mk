SCENES_SRC := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
SCENES_TOP := $(SCENES_SRC)/..
SCENES_BUILD ?= $(SCENES_TOP)/build/scenes
SCENES_CASES := $(SCENES_TOP)/tests/cases
SCENES_MODEL := $(SCENES_TOP)/model
SCENES_MODEL_LIB := $(SCENES_TOP)/build/model/libflowmodel.a
SCENES_NAMES := $(sort $(basename $(notdir $(wildcard $(SCENES_CASES)/*.scene))))

SCENES_CXX ?= g++
SCENES_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -pthread

# Rewrites the hash file $@ only when the content of the listed files has changed, so that
# everything behind it is redone on content and never on dates.
scenes_hash = @mkdir -p $(@D); sha256sum $(1) | cut -d' ' -f1 > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

.PHONY: scenes-tools scenes-short scenes-full scenes-accuracy scenes-selftest scenes-model scenes-clean scenes-force

scenes-tools: $(SCENES_BUILD)/scenegen $(SCENES_BUILD)/accuracy
scenes-short: $(SCENES_NAMES:%=$(SCENES_BUILD)/short/%.seq)
scenes-full: $(SCENES_NAMES:%=$(SCENES_BUILD)/full/%.seq)
scenes-accuracy: $(SCENES_BUILD)/selftest.pass $(SCENES_BUILD)/full/accuracy.pass
scenes-selftest: $(SCENES_BUILD)/selftest.pass

scenes-model:
	$(MAKE) -C $(SCENES_MODEL)

scenes-clean:
	rm -rf $(SCENES_BUILD)

# TOOLS
$(SCENES_BUILD)/hash/scenegen: scenes-force
	$(call scenes_hash,$(SCENES_SRC)/scenegen.cpp $(SCENES_SRC)/scenes.mk)

$(SCENES_BUILD)/scenegen: $(SCENES_BUILD)/hash/scenegen
	$(SCENES_CXX) $(SCENES_CXXFLAGS) -o $@ $(SCENES_SRC)/scenegen.cpp

$(SCENES_BUILD)/hash/accuracy: scenes-model scenes-force
	$(call scenes_hash,$(SCENES_SRC)/accuracy.cpp $(SCENES_SRC)/scenes.mk $(SCENES_MODEL)/include/flowmodel.h $(SCENES_MODEL_LIB))

$(SCENES_BUILD)/accuracy: $(SCENES_BUILD)/hash/accuracy
	$(SCENES_CXX) $(SCENES_CXXFLAGS) -I$(SCENES_MODEL)/include -o $@ $(SCENES_SRC)/accuracy.cpp $(SCENES_MODEL_LIB)

# SEQUENCES
$(SCENES_BUILD)/hash/short-%: $(SCENES_BUILD)/scenegen scenes-force
	$(call scenes_hash,$(SCENES_CASES)/$*.scene $(SCENES_BUILD)/scenegen)

$(SCENES_BUILD)/hash/full-%: $(SCENES_BUILD)/scenegen scenes-force
	$(call scenes_hash,$(SCENES_CASES)/$*.scene $(SCENES_BUILD)/scenegen)

# The outputs are written under a temporary name, so that a failed run leaves nothing that looks current.
$(SCENES_BUILD)/short/%.seq $(SCENES_BUILD)/short/%.truth: $(SCENES_BUILD)/hash/short-%
	@mkdir -p $(@D)
	$(SCENES_BUILD)/scenegen $(SCENES_CASES)/$*.scene $(@D)/$*.part > $(@D)/$*.gen.txt
	mv -f $(@D)/$*.part.truth $(@D)/$*.truth
	mv -f $(@D)/$*.part.seq $(@D)/$*.seq

$(SCENES_BUILD)/full/%.seq $(SCENES_BUILD)/full/%.truth: $(SCENES_BUILD)/hash/full-%
	@mkdir -p $(@D)
	$(SCENES_BUILD)/scenegen --full $(SCENES_CASES)/$*.scene $(@D)/$*.part > $(@D)/$*.gen.txt
	mv -f $(@D)/$*.part.truth $(@D)/$*.truth
	mv -f $(@D)/$*.part.seq $(@D)/$*.seq

# ACCURACY
$(SCENES_BUILD)/hash/accuracy-full: $(SCENES_BUILD)/accuracy $(SCENES_NAMES:%=$(SCENES_BUILD)/full/%.seq) scenes-force
	$(call scenes_hash,$(SCENES_BUILD)/accuracy $(SCENES_NAMES:%=$(SCENES_BUILD)/hash/full-%))

# The pass mark is written only on success, so a failed run is repeated by the next make. The status is taken
# with || because the project Makefile runs recipes under bash -e.
$(SCENES_BUILD)/full/accuracy.pass: $(SCENES_BUILD)/hash/accuracy-full
	rm -f $@
	status=0; $(SCENES_BUILD)/accuracy $(foreach n,$(SCENES_NAMES),$(@D)/$(n).seq $(@D)/$(n).truth) \
		> $(@D)/accuracy.txt || status=$$?; sed -n '/^== summary/,$$p' $(@D)/accuracy.txt; exit $$status
	cp $< $@

# SELF TEST
# A truth file with every sign flipped must make the accuracy check fail with status 1.
$(SCENES_BUILD)/short/%.flipped: $(SCENES_BUILD)/short/%.truth
	python3 -c 'import sys, array; f = open(sys.argv[1], "rb"); header = f.readline(); \
	data = array.array("f", f.read()); out = open(sys.argv[2], "wb"); out.write(header); \
	array.array("f", (-x for x in data)).tofile(out)' $< $@

$(SCENES_BUILD)/hash/selftest: $(SCENES_BUILD)/accuracy $(SCENES_BUILD)/short/translate.flipped scenes-force
	$(call scenes_hash,$(SCENES_BUILD)/accuracy $(SCENES_BUILD)/hash/short-translate)

$(SCENES_BUILD)/selftest.pass: $(SCENES_BUILD)/hash/selftest
	rm -f $@
	$(SCENES_BUILD)/accuracy $(SCENES_BUILD)/short/translate.seq $(SCENES_BUILD)/short/translate.truth \
		> $(SCENES_BUILD)/selftest-good.txt
	status=0; $(SCENES_BUILD)/accuracy $(SCENES_BUILD)/short/translate.seq $(SCENES_BUILD)/short/translate.flipped \
		> $(SCENES_BUILD)/selftest-flipped.txt || status=$$?; tail -n 1 $(SCENES_BUILD)/selftest-flipped.txt; \
	if [ $$status -ne 1 ]; then echo "flipped truth gave status $$status, expected 1"; exit 1; fi
	cp $< $@

# Hash files and sequences come from pattern rules and must not be removed as intermediate files.
.SECONDARY: $(foreach n,$(SCENES_NAMES),$(SCENES_BUILD)/hash/short-$(n) $(SCENES_BUILD)/hash/full-$(n) \
	$(SCENES_BUILD)/short/$(n).truth $(SCENES_BUILD)/full/$(n).truth $(SCENES_BUILD)/short/$(n).flipped)
