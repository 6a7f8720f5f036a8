BUILD ?= ../build/scenes
SCENES_BUILD := $(BUILD)

.DEFAULT_GOAL := scenes-tools
include scenes.mk
