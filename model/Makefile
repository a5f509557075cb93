BUILD := ../build/model
CXX := g++
CXXFLAGS := -O2 -std=c++17 -Wall -Wextra -ffp-contract=off

MODEL_OBJECTS := $(patsubst %.cpp,$(BUILD)/%.o,link.cpp finder.cpp record.cpp)

all: $(BUILD)/tpcmodel $(BUILD)/tpcgen

$(BUILD)/%.o: %.cpp tpc.h random.h | $(BUILD)
	$(CXX) $(CXXFLAGS) -c -o $@ $<

$(BUILD)/tpcmodel: $(BUILD)/tpcmodel.o $(MODEL_OBJECTS)
	$(CXX) $(CXXFLAGS) -o $@ $^

$(BUILD)/tpcgen: $(BUILD)/tpcgen.o $(MODEL_OBJECTS)
	$(CXX) $(CXXFLAGS) -o $@ $^

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)

.PHONY: all clean

# CASE FOLDERS AND EXPECTED FILES
CASE_FILES := $(wildcard ../tests/cases/*.case)
CASE_NAMES := $(basename $(notdir $(CASE_FILES)))
FULL_NAMES := $(filter %_full,$(CASE_NAMES))
SHORT_NAMES := $(filter-out %_full,$(CASE_NAMES))
CASES := ../build/cases

cases: $(SHORT_NAMES:%=$(CASES)/%/expected/counters.txt)

full-cases: $(FULL_NAMES:%=$(CASES)/%/expected/counters.txt)

$(CASES)/%/expected/counters.txt: ../tests/cases/%.case $(BUILD)/tpcgen $(BUILD)/tpcmodel
	rm -rf $(CASES)/$*
	$(BUILD)/tpcgen $< $(CASES)/$*
	$(BUILD)/tpcmodel $(CASES)/$* $(CASES)/$*/expected

.PHONY: cases full-cases
