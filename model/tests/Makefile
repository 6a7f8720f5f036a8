BUILD ?= ../../build/model-tests
MODEL_LIB ?= ../../build/model/libflowmodel.a

CXX = g++
CXXFLAGS = -std=c++17 -O2 -Wall -Wextra
CPPFLAGS = -I../include
LDLIBS = -pthread

SOURCES := $(wildcard *.cpp)
OBJECTS := $(SOURCES:%.cpp=$(BUILD)/%.o)
BINARY := $(BUILD)/model-tests

.PHONY: all run clean

all: $(BINARY)

$(BINARY): $(OBJECTS) $(MODEL_LIB)
	$(CXX) $(CXXFLAGS) -o $@ $(OBJECTS) $(MODEL_LIB) $(LDLIBS)

$(BUILD)/%.o: %.cpp check.h ../include/flowmodel.h | $(BUILD)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c -o $@ $<

$(BUILD):
	mkdir -p $@

run: $(BINARY)
	$(BINARY)

clean:
	rm -rf $(BUILD)
