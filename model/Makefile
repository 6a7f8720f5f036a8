MODEL := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD ?= $(MODEL)/../build/model

CXX ?= g++
CXXFLAGS ?= -O2
MODEL_FLAGS := -std=c++17 -Wall -Wextra -pthread -MMD -MP -I$(MODEL)/include

SOURCES := $(wildcard $(MODEL)/src/*.cpp)
OBJECTS := $(patsubst $(MODEL)/src/%.cpp,$(BUILD)/obj/%.o,$(SOURCES))
TOOL_OBJECT := $(BUILD)/obj/tools/flowmodel.o

.PHONY: all clean
all: $(BUILD)/libflowmodel.a $(BUILD)/flowmodel

$(BUILD)/libflowmodel.a: $(OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(BUILD)/flowmodel: $(TOOL_OBJECT) $(BUILD)/libflowmodel.a
	$(CXX) $(CXXFLAGS) $(MODEL_FLAGS) -o $@ $^

$(BUILD)/obj/%.o: $(MODEL)/src/%.cpp
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) $(MODEL_FLAGS) -c -o $@ $<

$(TOOL_OBJECT): $(MODEL)/tools/flowmodel.cpp
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) $(MODEL_FLAGS) -c -o $@ $<

clean:
	rm -rf $(BUILD)/obj $(BUILD)/libflowmodel.a $(BUILD)/flowmodel

-include $(OBJECTS:.o=.d) $(TOOL_OBJECT:.o=.d)
