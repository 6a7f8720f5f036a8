#include "flowmodel.h"

#include <algorithm>
#include <cstdlib>
#include <stdexcept>

#include "parallel.h"

namespace flow {

namespace {

inline Vec clamp_to(const Vec& d, const Bounds& b)
{
    return {std::clamp(d.u, b.umin, b.umax), std::clamp(d.v, b.vmin, b.vmax)};
}

// Clamped 3x3 set around an already clamped seed, which is always a box
inline Bounds group_box(const Vec& seed, const Bounds& b)
{
    return {std::max(seed.u - 1, b.umin), std::min(seed.u + 1, b.umax), std::max(seed.v - 1, b.vmin),
            std::min(seed.v + 1, b.vmax)};
}

inline bool inside(const Vec& d, const Bounds& box)
{
    return d.u >= box.umin && d.u <= box.umax && d.v >= box.vmin && d.v <= box.vmax;
}

inline int block_cost(const uint32_t* current, const uint32_t* reference, int stride)
{
    int sum = 0;
    for (int j = -1; j <= 1; ++j) {
        const uint32_t* a = current + j * stride;
        const uint32_t* b = reference + j * stride;
        sum += __builtin_popcount(a[-1] ^ b[-1]) + __builtin_popcount(a[0] ^ b[0]) +
               __builtin_popcount(a[1] ^ b[1]);
    }
    return sum;
}

// Fit of one axis, 0 at a bound and when the fit fails (den <= 0)
int fit_axis(int low, int center, int high)
{
    if (low < 0 || high < 0)
        return 0;
    const int num = low - high;
    const int den = low + high - 2 * center;
    if (den <= 0)
        return 0;
    const int a = 4 * std::abs(num);
    const int magnitude = a < den ? 0 : a < 3 * den ? 1 : 2;
    return num < 0 ? -magnitude : magnitude;
}

// Smaller second difference of the two axes. A neighbor outside the bounds counts as c0, so an axis at a
// bound gives its one-sided difference.
int confidence_curvature(int c0, int cl, int cr, int cu, int cd)
{
    auto side = [c0](int cost) { return cost < 0 ? c0 : cost; };
    return std::min(side(cl) + side(cr) - 2 * c0, side(cu) + side(cd) - 2 * c0);
}

// Per-pixel cost memo, so that repeated candidates of one pixel are costed once
class CostMemo {
public:
    CostMemo(int rx, int ry) : rx_(rx), ry_(ry), stamp_(size_t(4 * rx * ry), -1), cost_(stamp_.size()) {}

    template <typename Evaluate>
    int get(int pixel, const Vec& d, Evaluate evaluate)
    {
        const size_t slot = size_t(d.u + rx_) * 2 * ry_ + d.v + ry_;
        if (stamp_[slot] != pixel) {
            stamp_[slot] = pixel;
            cost_[slot] = evaluate(d);
        }
        return cost_[slot];
    }

private:
    int rx_, ry_;
    std::vector<int> stamp_;
    std::vector<int> cost_;
};

struct LevelSearch {
    int level;
    int width;
    int height;
    int rx;
    int ry;
    int census_stride;
    std::vector<uint8_t> luma;              // two-pixel replicated border
    std::vector<uint32_t> current_census;   // one-pixel replicated border
    std::vector<uint32_t> reference_census;
    const LevelResult* temporal;
    const LevelResult* coarse;
    const Config& config;

    // best of seed groups 0 to 2, which do not depend on raster order
    std::vector<uint8_t> early_cost;
    std::vector<uint8_t> early_index;
    std::vector<uint16_t> textures;

    LevelSearch(int level_, const Image& current, const Image& reference, const LevelResult* temporal_,
                const LevelResult* coarse_, const Config& config_)
        : level(level_), width(current.width), height(current.height), rx(range_x(level_)), ry(range_y(level_)),
          census_stride(current.width + 2), luma(pad(current.pixels.data(), width, height, 2)),
          current_census(pad(census(current).descriptors.data(), width, height, 1)),
          reference_census(pad(census(reference).descriptors.data(), width, height, 1)), temporal(temporal_),
          coarse(coarse_), config(config_)
    {
    }

    int cost_at(int x, int y, const Vec& d) const
    {
        const size_t center = size_t(y + 1) * census_stride + x + 1;
        return block_cost(&current_census[center],
                          &reference_census[center + ptrdiff_t(d.v) * census_stride + d.u], census_stride);
    }

    int texture_at(int x, int y) const
    {
        const int stride = width + 4;
        const uint8_t* center = &luma[size_t(y + 2) * stride + x + 2];
        int gx = 0;
        int gy = 0;
        for (int dy = -2; dy <= 2; ++dy) {
            const uint8_t* row = center + dy * stride;
            for (int dx = -2; dx <= 1; ++dx)
                gx += std::abs(row[dx + 1] - row[dx]);
        }
        for (int dy = -2; dy <= 1; ++dy) {
            const uint8_t* row = center + dy * stride;
            for (int dx = -2; dx <= 2; ++dx)
                gy += std::abs(row[dx + stride] - row[dx]);
        }
        return std::min(gx, gy);
    }

    // SEEDS
    void early_seeds(int x, int y, const Bounds& b, Vec* seeds) const
    {
        Vec temporal_seed;
        if (temporal)
            temporal_seed = stored_vector(temporal->stored_at(x, y));
        Vec coarse_seed;
        if (coarse && level + 1 < kLevels) {
            const Vec up = stored_vector(
                coarse->stored_at(std::min(x >> 1, coarse->width - 1), std::min(y >> 1, coarse->height - 1)));
            coarse_seed = {2 * up.u, 2 * up.v};
        }
        seeds[0] = clamp_to({0, 0}, b);
        seeds[1] = clamp_to(temporal_seed, b);
        seeds[2] = clamp_to(coarse_seed, b);
    }

    void raster_seeds(int x, int y, const Bounds& b, const std::vector<Vec>& winners, Vec* seeds) const
    {
        seeds[0] = clamp_to(y > 0 ? winners[size_t(y - 1) * width + x] : Vec{}, b);
        seeds[1] = clamp_to(x > 0 ? winners[size_t(y) * width + x - 1] : Vec{}, b);
    }

    static Vec candidate(const Vec& seed, int n, const Bounds& b)
    {
        const int offset = n % 9;
        return clamp_to({seed.u + offset % 3 - 1, seed.v + offset / 3 - 1}, b);
    }

    // SEED GROUPS 0 TO 2
    __attribute__((target_clones("popcnt", "default"))) void early_rows(int first_row, int end_row)
    {
        CostMemo memo(rx, ry);
        for (int y = first_row; y < end_row; ++y) {
            for (int x = 0; x < width; ++x) {
                const int pixel = y * width + x;
                const Bounds b = bounds(level, width, height, x, y);
                auto evaluate = [&](const Vec& d) { return cost_at(x, y, d); };
                Vec seeds[3];
                early_seeds(x, y, b, seeds);
                int best_cost = 1 << 30;
                int best_index = 0;
                int n = 0;
                for (const Vec& s : seeds) {
                    for (int dv = -1; dv <= 1; ++dv) {
                        const int v = std::clamp(s.v + dv, b.vmin, b.vmax);
                        for (int du = -1; du <= 1; ++du, ++n) {
                            const int c = memo.get(pixel, {std::clamp(s.u + du, b.umin, b.umax), v}, evaluate);
                            if (c < best_cost) {
                                best_cost = c;
                                best_index = n;
                            }
                        }
                    }
                }
                early_cost[pixel] = uint8_t(best_cost);
                early_index[pixel] = uint8_t(best_index);
                textures[pixel] = uint16_t(texture_at(x, y));
            }
        }
    }

    // SEED GROUPS 3 AND 4, RASTER ORDER
    __attribute__((target_clones("popcnt", "default"))) LevelResult run(const TraceRequest& request,
                                                                         std::vector<PixelTrace>* trace)
    {
        const size_t pixels = size_t(width) * height;
        early_cost.resize(pixels);
        early_index.resize(pixels);
        textures.resize(pixels);
        for_rows(height, [this](int first, int end) { early_rows(first, end); });

        LevelResult result;
        result.level = level;
        result.width = width;
        result.height = height;
        result.stored.resize(pixels);
        result.entries.resize(pixels);
        std::vector<Vec> winners(pixels);
        CostMemo memo(rx, ry);

        for (int y = 0; y < height; ++y) {
            const bool traced = trace && y >= request.first_row && y <= request.last_row;
            for (int x = 0; x < width; ++x) {
                const int pixel = y * width + x;
                const Bounds b = bounds(level, width, height, x, y);
                auto evaluate = [&](const Vec& d) { return cost_at(x, y, d); };

                // A candidate inside the box of groups 0 to 2 costs at least the early best, so it cannot win
                Vec seeds[kGroups];
                early_seeds(x, y, b, seeds);
                raster_seeds(x, y, b, winners, seeds + 3);
                const Bounds early_boxes[3] = {group_box(seeds[0], b), group_box(seeds[1], b),
                                               group_box(seeds[2], b)};
                int best_cost = early_cost[pixel];
                int best_index = early_index[pixel];
                Vec w = candidate(seeds[best_index / 9], best_index, b);
                int n = 27;
                for (int group = 3; group < kGroups; ++group) {
                    const Vec s = seeds[group];
                    for (int dv = -1; dv <= 1; ++dv) {
                        const int v = std::clamp(s.v + dv, b.vmin, b.vmax);
                        for (int du = -1; du <= 1; ++du, ++n) {
                            const Vec d{std::clamp(s.u + du, b.umin, b.umax), v};
                            if (inside(d, early_boxes[0]) || inside(d, early_boxes[1]) || inside(d, early_boxes[2]))
                                continue;
                            const int c = memo.get(pixel, d, evaluate);
                            if (c < best_cost) {
                                best_cost = c;
                                best_index = n;
                                w = d;
                            }
                        }
                    }
                }
                winners[pixel] = w;

                // subpixel fit
                const int c0 = best_cost;
                const int cl = w.u - 1 >= b.umin ? memo.get(pixel, {w.u - 1, w.v}, evaluate) : -1;
                const int cr = w.u + 1 <= b.umax ? memo.get(pixel, {w.u + 1, w.v}, evaluate) : -1;
                const int cu = w.v - 1 >= b.vmin ? memo.get(pixel, {w.u, w.v - 1}, evaluate) : -1;
                const int cd = w.v + 1 <= b.vmax ? memo.get(pixel, {w.u, w.v + 1}, evaluate) : -1;
                const int qx = fit_axis(cl, c0, cr);
                const int qy = fit_axis(cu, c0, cd);

                // confidence
                const int texture_value = textures[pixel];
                const bool textured = texture_value >= config.texture_threshold;
                const int curvature = confidence_curvature(c0, cl, cr, cu, cd);
                int confidence = 1;
                if (textured) {
                    confidence = 2;
                    for (const int step : kConfidenceSteps)
                        confidence += 4 * curvature > step * c0;
                }

                result.stored[pixel] = pack_stored(w, textured);
                result.entries[pixel] = pack_entry(4 * w.u + qx, 4 * w.v + qy, confidence);

                if (traced) {
                    PixelTrace t;
                    t.x = x;
                    t.y = y;
                    for (int group = 0; group < kGroups; ++group) {
                        t.seeds[group] = seeds[group];
                        for (int k = 9 * group; k < 9 * group + 9; ++k) {
                            t.candidates[k] = candidate(seeds[group], k, b);
                            t.costs[k] = cost_at(x, y, t.candidates[k]);
                        }
                    }
                    t.winner = best_index;
                    t.w = w;
                    t.c0 = c0;
                    t.cl = cl;
                    t.cr = cr;
                    t.cu = cu;
                    t.cd = cd;
                    t.qx = qx;
                    t.qy = qy;
                    t.texture = texture_value;
                    t.textured = textured;
                    t.confidence = confidence;
                    t.entry = result.entries[pixel];
                    trace->push_back(t);
                }
            }
        }
        return result;
    }
};

}  // namespace

void set_worker_threads(int count) { worker_count = std::max(count, 0); }

LevelResult search_level(int level, const Image& current, const Image& reference, const LevelResult* temporal,
                         const LevelResult* coarse, const Config& config, const TraceRequest& request,
                         std::vector<PixelTrace>* trace)
{
    if (level < 0 || level >= kLevels)
        throw std::invalid_argument("search_level: level out of range");
    if (current.width <= 0 || current.height <= 0)
        throw std::invalid_argument("search_level: empty image");
    if (current.width != reference.width || current.height != reference.height)
        throw std::invalid_argument("search_level: current and reference sizes differ");
    if (temporal && (temporal->width != current.width || temporal->height != current.height))
        throw std::invalid_argument("search_level: temporal vectors do not match the level size");
    if (coarse && (coarse->width <= 0 || coarse->height <= 0))
        throw std::invalid_argument("search_level: empty coarse vectors");
    LevelSearch search(level, current, reference, temporal, coarse, config);
    return search.run(request, trace);
}

}  // namespace flow
