# Bit-exact model, scene generator, unit tests and accuracy runs
REPOSITORY := $(abspath ..)
BUILD := $(REPOSITORY)/build/model
CXX ?= g++
CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Werror -pthread -Iinclude
ARFLAGS := rcs

LIBRARY_SOURCES := src/image.cpp src/template.cpp src/track.cpp src/record.cpp src/gyro.cpp src/chip.cpp \
                   src/trace.cpp
SCENE_SOURCES := src/scene.cpp src/scenario.cpp
LIBRARY_OBJECTS := $(LIBRARY_SOURCES:src/%.cpp=$(BUILD)/obj/%.o)
SCENE_OBJECTS := $(SCENE_SOURCES:src/%.cpp=$(BUILD)/obj/%.o)

LIBRARY := $(BUILD)/libviomodel.a
SCENE_LIBRARY := $(BUILD)/libvioscene.a
PROGRAMS := $(BUILD)/vio_model $(BUILD)/vio_scene $(BUILD)/vio_accuracy $(BUILD)/test_model

ACCURACY_CASE ?= $(REPOSITORY)/tests/cases/accuracy_752x480.scene
ACCURACY_THREADS ?= 8

.PHONY: all test scenario accuracy accuracy-208 clean

all: $(LIBRARY) $(SCENE_LIBRARY) $(PROGRAMS)

$(BUILD)/obj/%.o: src/%.cpp $(wildcard include/vio/*.hpp)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/obj/tools/%.o: tools/%.cpp $(wildcard include/vio/*.hpp)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/obj/test/%.o: test/%.cpp $(wildcard include/vio/*.hpp)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(LIBRARY): $(LIBRARY_OBJECTS)
	$(AR) $(ARFLAGS) $@ $^

$(SCENE_LIBRARY): $(SCENE_OBJECTS)
	$(AR) $(ARFLAGS) $@ $^

$(BUILD)/vio_model: $(BUILD)/obj/tools/vio_model.o $(SCENE_LIBRARY) $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

$(BUILD)/vio_scene: $(BUILD)/obj/tools/vio_scene.o $(SCENE_LIBRARY) $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

$(BUILD)/vio_accuracy: $(BUILD)/obj/tools/vio_accuracy.o $(SCENE_LIBRARY) $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

$(BUILD)/test_model: $(BUILD)/obj/test/test_model.o $(SCENE_LIBRARY) $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

CI_CASE := $(REPOSITORY)/tests/cases/ci_288x320.scene
SCENARIO := $(BUILD)/scenario/ci_288x320

# every check must also fail once on its planted bad input
test: $(BUILD)/test_model $(BUILD)/vio_scene $(BUILD)/vio_model
	rm -rf $(SCENARIO)
	timeout 60 $(BUILD)/vio_scene --case $(CI_CASE) --output $(SCENARIO) --frames 4 --threads 4
	timeout 60 $(BUILD)/vio_model $(SCENARIO) --output $(SCENARIO)/replayed.hex
	cmp $(SCENARIO)/replayed.hex $(SCENARIO)/expected.hex
	sed 's/^commit$$/commit\ncommit/' $(SCENARIO)/script.txt > $(SCENARIO)/planted.txt
	timeout 60 $(BUILD)/vio_model $(SCENARIO) --script planted.txt --output $(SCENARIO)/planted.hex
	! cmp -s $(SCENARIO)/planted.hex $(SCENARIO)/expected.hex
	timeout 60 $(BUILD)/test_model --planted
	timeout 60 $(BUILD)/test_model

# full CI scenario for the testbenches
scenario: $(BUILD)/vio_scene $(BUILD)/vio_model
	rm -rf $(SCENARIO)
	$(BUILD)/vio_scene --case $(CI_CASE) --output $(SCENARIO)
	$(BUILD)/vio_model $(SCENARIO) --output $(SCENARIO)/replayed.hex
	cmp $(SCENARIO)/replayed.hex $(SCENARIO)/expected.hex

accuracy: $(BUILD)/vio_accuracy
	$(BUILD)/vio_accuracy --case $(ACCURACY_CASE) --threads $(ACCURACY_THREADS) \
	  --output $(BUILD)/accuracy --record $(BUILD)/accuracy/summary.md

# the same runs at 208 features per camera, with the scene's divergence limit
accuracy-208: $(BUILD)/vio_accuracy
	$(BUILD)/vio_accuracy --case $(REPOSITORY)/tests/cases/accuracy_752x480_208.scene --threads $(ACCURACY_THREADS) \
	  --output $(BUILD)/accuracy208 --record $(BUILD)/accuracy208/summary.md

clean:
	rm -rf $(BUILD)
