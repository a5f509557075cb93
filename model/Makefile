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
