#include "scene.h"

#include <algorithm>
#include <cmath>
#include <vector>

namespace tiletb {

namespace {

uint32_t mix(uint32_t a)
{
    a ^= a >> 16;
    a *= 0x7feb352du;
    a ^= a >> 15;
    a *= 0x846ca68bu;
    a ^= a >> 16;
    return a;
}

double lattice(int x, int y, uint32_t seed)
{
    return mix(uint32_t(x) * 0x9e3779b1u ^ mix(uint32_t(y) * 0x85ebca77u ^ mix(seed))) / 4294967296.0;
}

double smooth(double t) { return t * t * (3.0 - 2.0 * t); }

double value_noise(double x, double y, uint32_t seed)
{
    const double fx = std::floor(x);
    const double fy = std::floor(y);
    const int ix = int(fx);
    const int iy = int(fy);
    const double sx = smooth(x - fx);
    const double sy = smooth(y - fy);
    const double top = lattice(ix, iy, seed) + sx * (lattice(ix + 1, iy, seed) - lattice(ix, iy, seed));
    const double bottom =
        lattice(ix, iy + 1, seed) + sx * (lattice(ix + 1, iy + 1, seed) - lattice(ix, iy + 1, seed));
    return top + sy * (bottom - top);
}

double texture(double x, double y, uint32_t seed, double contrast)
{
    const double value = 90.0 * (value_noise(x / 11.3, y / 11.3, seed) - 0.5) +
                         60.0 * (value_noise(x / 4.7, y / 4.7, seed + 1) - 0.5) +
                         40.0 * (value_noise(x / 2.1, y / 2.1, seed + 2) - 0.5);
    return 128.0 + contrast * value;
}

enum class Surface { Textured, Flat, Stripes, Edge };

struct Patch {
    double x0, y0, x1, y1;  // extent at frame 0
    double vx, vy;          // level-0 pixels per frame
    Surface surface;
    double contrast;
};

// Patches reach the top rows and every stripe, so that short runs see all of them.
const std::vector<Patch> kPatches = {
    {40, 0, 300, 180, -13.25, 6.5, Surface::Textured, 1.0},
    {260, 120, 420, 330, 21.0, -9.75, Surface::Textured, 1.2},
    {600, 0, 720, 120, 2.0, 1.0, Surface::Flat, 0.0},
    {700, 20, 880, 140, -4.5, 2.25, Surface::Textured, 0.12},
    {900, 0, 1030, 220, 6.0, 0.0, Surface::Stripes, 1.0},
    {1100, 10, 1270, 250, 44.0, 21.0, Surface::Textured, 1.0},
    {150, 300, 500, 520, -7.0, -3.0, Surface::Textured, 4.0},
    {1040, 300, 1200, 500, 1.5, -2.5, Surface::Edge, 1.0},
};

constexpr double kBackgroundVx = 3.5;
constexpr double kBackgroundVy = -1.25;

}  // namespace

flow::Image make_frame(int t, uint32_t seed)
{
    flow::Image image(flow::kWidth0, flow::kHeight0);
    for (int y = 0; y < image.height; ++y) {
        for (int x = 0; x < image.width; ++x) {
            double value = texture(x - t * kBackgroundVx, y - t * kBackgroundVy, seed, 0.9);
            for (size_t i = 0; i < kPatches.size(); ++i) {
                const Patch& patch = kPatches[i];
                const double px = x - t * patch.vx;
                const double py = y - t * patch.vy;
                if (px < patch.x0 || px >= patch.x1 || py < patch.y0 || py >= patch.y1)
                    continue;
                switch (patch.surface) {
                case Surface::Textured:
                    value = texture(px, py, seed + 16 * uint32_t(i + 1), patch.contrast);
                    break;
                case Surface::Flat:
                    value = 130.0;
                    break;
                case Surface::Stripes:
                    value = 128.0 + 70.0 * std::sin(px * 0.9);
                    break;
                case Surface::Edge:
                    value = py < 0.5 * (patch.y0 + patch.y1) ? 60.0 : 190.0;
                    break;
                }
            }

            // Sensor noise of +-3 codes, new in every frame
            const double noise = std::floor(lattice(x, y, seed ^ mix(uint32_t(t) + 977u)) * 7.0) - 3.0;
            image.raw(x, y) = uint8_t(std::clamp(std::lround(value + noise), 0L, 255L));
        }
    }
    return image;
}

}  // namespace tiletb
