#pragma once

#include <cstdint>

#include "flowmodel.h"

namespace tiletb {

// Level-0 frame t of a scene of textured rectangles moving at constant velocity over a moving background
flow::Image make_frame(int t, uint32_t seed);

}  // namespace tiletb
