#include <algorithm>
#include <array>
#include <cstdlib>
#include <string>
#include <vector>

#include "check.h"

using flow::Config;
using flow::Image;
using flow::LevelResult;
using flow::PixelTrace;
using flow::Vec;

namespace {

// PLAIN RESTATEMENT OF THE RULES
int clamp_int(int value, int low, int high) { return value < low ? low : value > high ? high : value; }

int pixel(const Image& image, int x, int y) {
    x = clamp_int(x, 0, image.width - 1);
    y = clamp_int(y, 0, image.height - 1);
    return image.pixels[size_t(y) * image.width + x];
}

uint32_t descriptor(const Image& image, int x, int y) {
    uint32_t bits = 0;
    int k = 0;
    for (int dy = -2; dy <= 2; ++dy)
        for (int dx = -2; dx <= 2; ++dx) {
            if (dx == 0 && dy == 0)
                continue;
            if (pixel(image, x + dx, y + dy) < pixel(image, x, y))
                bits |= 1u << k;
            ++k;
        }
    return bits;
}

struct Descriptors {
    int width = 0;
    int height = 0;
    std::vector<uint32_t> values;

    uint32_t at(int x, int y) const {
        return values[size_t(clamp_int(y, 0, height - 1)) * width + clamp_int(x, 0, width - 1)];
    }
};

Descriptors describe(const Image& image) {
    Descriptors result{image.width, image.height, {}};
    for (int y = 0; y < image.height; ++y)
        for (int x = 0; x < image.width; ++x)
            result.values.push_back(descriptor(image, x, y));
    return result;
}

int block_cost(const Descriptors& current, const Descriptors& reference, int x, int y, Vec d) {
    int sum = 0;
    for (int j = -1; j <= 1; ++j)
        for (int i = -1; i <= 1; ++i)
            sum += __builtin_popcount(current.at(x + i, y + j) ^ reference.at(x + d.u + i, y + d.v + j));
    return sum;
}

int window_texture(const Image& image, int x, int y) {
    int gx = 0;
    int gy = 0;
    for (int dy = -2; dy <= 2; ++dy)
        for (int dx = -2; dx <= 1; ++dx)
            gx += std::abs(pixel(image, x + dx + 1, y + dy) - pixel(image, x + dx, y + dy));
    for (int dx = -2; dx <= 2; ++dx)
        for (int dy = -2; dy <= 1; ++dy)
            gy += std::abs(pixel(image, x + dx, y + dy + 1) - pixel(image, x + dx, y + dy));
    return std::min(gx, gy);
}

struct Limits {
    int umin, umax, vmin, vmax;
};

Limits limits(int level, int width, int height, int x, int y) {
    int rx = 32 >> level;
    int ry = 16 >> level;
    return {std::max(-rx, -x), std::min(rx - 1, width - 1 - x), std::max(-ry, -y), std::min(ry - 1, height - 1 - y)};
}

Vec limit(Vec d, const Limits& b) { return {clamp_int(d.u, b.umin, b.umax), clamp_int(d.v, b.vmin, b.vmax)}; }

Vec decode(uint16_t stored) {
    int u = stored & 0x3F;
    int v = (stored >> 6) & 0x1F;
    return {u >= 32 ? u - 64 : u, v >= 16 ? v - 32 : v};
}

uint16_t encode(Vec w, bool textured) { return uint16_t((w.u & 0x3F) | ((w.v & 0x1F) << 6) | (textured ? 0x800 : 0)); }

uint32_t entry_of(int vx, int vy, int confidence) {
    return uint32_t(vx & 0xFF) | (uint32_t(vy & 0x7F) << 8) | (uint32_t(confidence) << 15);
}

enum Branch { kEdge, kFailed, kZero, kOne, kTwo, kBranches };

struct AxisFit {
    int q = 0;
    Branch branch = kEdge;
};

AxisFit fit_axis(int w, int low, int high, int before, int centre, int after) {
    if (w - 1 < low || w + 1 > high)
        return {0, kEdge};
    int num = before - after;
    int den = before + after - 2 * centre;
    if (den <= 0)
        return {0, kFailed};
    int a = 4 * std::abs(num);
    int magnitude = a < den ? 0 : a < 3 * den ? 1 : 2;
    return {num < 0 ? -magnitude : magnitude, Branch(kZero + magnitude)};
}

// A missing neighbor counts as c0. The code is 2 plus the number of steps k in 1, 2, 4, 8, 12 with
// 4 s > k c0, where s is the smaller second difference of the two axes.
int confidence_curvature(int c0, int cl, int cr, int cu, int cd) {
    int left = cl < 0 ? c0 : cl;
    int right = cr < 0 ? c0 : cr;
    int up = cu < 0 ? c0 : cu;
    int down = cd < 0 ? c0 : cd;
    return std::min(left + right - 2 * c0, up + down - 2 * c0);
}

int confidence_code(bool textured, int c0, int cl, int cr, int cu, int cd) {
    if (!textured)
        return 1;
    int s = confidence_curvature(c0, cl, cr, cu, cd);
    if (4 * s > 12 * c0)
        return 7;
    if (4 * s > 8 * c0)
        return 6;
    if (4 * s > 4 * c0)
        return 5;
    if (4 * s > 2 * c0)
        return 4;
    if (4 * s > c0)
        return 3;
    return 2;
}

// TEST IMAGES
unsigned next(unsigned& seed) {
    seed = seed * 1664525u + 1013904223u;
    return seed >> 8;
}

template <typename Rule>
Image make(int width, int height, Rule rule) {
    Image image(width, height);
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x)
            image.raw(x, y) = uint8_t(clamp_int(rule(x, y), 0, 255));
    return image;
}

Image noise(int width, int height, unsigned seed) {
    return make(width, height, [&](int, int) { return int(next(seed) & 0xFF); });
}

// Reference image for a true displacement d, so that reference(p + d) = current(p)
Image moved(const Image& current, Vec d, unsigned seed, int amplitude) {
    return make(current.width, current.height, [&](int x, int y) {
        int jitter = amplitude ? int(next(seed) % (2 * amplitude + 1)) - amplitude : 0;
        return pixel(current, x - d.u, y - d.v) + jitter;
    });
}

LevelResult vector_field(int level, int width, int height, unsigned seed) {
    LevelResult field;
    field.level = level;
    field.width = width;
    field.height = height;
    int rx = 32 >> level;
    int ry = 16 >> level;
    for (int i = 0; i < width * height; ++i) {
        Vec w{int(next(seed) % (2 * rx)) - rx, int(next(seed) % (2 * ry)) - ry};
        field.stored.push_back(encode(w, next(seed) & 1));
    }
    field.entries.assign(size_t(width) * height, 0);
    return field;
}

LevelResult uniform_field(int level, int width, int height, Vec w) {
    LevelResult field;
    field.level = level;
    field.width = width;
    field.height = height;
    field.stored.assign(size_t(width) * height, encode(w, true));
    field.entries.assign(size_t(width) * height, 0);
    return field;
}

// SEARCH WITH TRACE
struct Search {
    LevelResult result;
    std::vector<PixelTrace> trace;
    std::vector<int> index;  // trace position per pixel, -1 when missing
    PixelTrace missing;

    const PixelTrace& at(int x, int y) const {
        int i = index[size_t(y) * result.width + x];
        return i < 0 ? missing : trace[i];
    }
};

Search run(int level, const Image& current, const Image& reference, const LevelResult* temporal,
           const LevelResult* coarse, const Config& config) {
    Search search;
    flow::TraceRequest request{0, current.height - 1};
    search.result = flow::search_level(level, current, reference, temporal, coarse, config, request, &search.trace);

    CHECK_EQ(search.result.level, level);
    CHECK_EQ(search.result.width, current.width);
    CHECK_EQ(search.result.height, current.height);
    CHECK_EQ(search.result.stored.size(), current.pixels.size());
    CHECK_EQ(search.result.entries.size(), current.pixels.size());
    CHECK_EQ(search.trace.size(), current.pixels.size());

    // Later checks index by position, so a short result is padded rather than read past
    search.result.width = current.width;
    search.result.height = current.height;
    search.result.stored.resize(current.pixels.size(), 0xFFFF);
    search.result.entries.resize(current.pixels.size(), 0xFFFFFFFF);
    search.missing.winner = -1;
    search.missing.w = {999, 999};

    search.index.assign(current.pixels.size(), -1);
    int outside = 0;
    for (size_t i = 0; i < search.trace.size(); ++i) {
        const PixelTrace& t = search.trace[i];
        if (t.x < 0 || t.x >= current.width || t.y < 0 || t.y >= current.height)
            ++outside;
        else
            search.index[size_t(t.y) * current.width + t.x] = int(i);
    }
    CHECK_EQ(outside, 0);
    CHECK_EQ(std::count(search.index.begin(), search.index.end(), -1), 0);
    return search;
}

struct Coverage {
    std::array<int, kBranches> branches{};
    int negative = 0;
    std::array<int, 8> codes{};
    std::array<int, 5> step_ties{};  // textured pixels with 4 s equal to step k times c0, c0 > 0
    int distinct_ties = 0;
};

std::string where(int x, int y) { return "at (" + std::to_string(x) + ", " + std::to_string(y) + ")"; }

std::string got(const std::string& what, const std::string& actual, const std::string& expected) {
    return what + " got " + actual + " expected " + expected;
}

// Checks every pixel of a traced search against the rules restated above.
// Upper and left seeds are taken from the traced winners, so a wrong pixel
// shows up once instead of spreading over the rest of the image.
void check_search(const std::string& name, int level, const Image& current, const Image& reference,
                  const LevelResult* temporal, const LevelResult* coarse, const Config& config, Coverage& coverage) {
    Search search = run(level, current, reference, temporal, coarse, config);
    Descriptors current_descriptors = describe(current);
    Descriptors reference_descriptors = describe(reference);
    const int width = current.width;
    const int height = current.height;

    check::Tally seeds(name + " seeds");
    check::Tally candidates(name + " candidates");
    check::Tally costs(name + " candidate costs");
    check::Tally winners(name + " winner");
    check::Tally fit_costs(name + " fit costs");
    check::Tally offsets(name + " quarter-pel offsets");
    check::Tally textures(name + " texture");
    check::Tally confidences(name + " confidence");
    check::Tally entries(name + " output entry");
    check::Tally stored(name + " stored vector");

    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x) {
            const PixelTrace& t = search.at(x, y);
            const Limits b = limits(level, width, height, x, y);
            const std::string here = where(x, y);

            // Seeds
            std::array<Vec, 5> seed{};
            seed[0] = {0, 0};
            if (temporal)
                seed[1] = decode(temporal->stored[size_t(y) * temporal->width + x]);
            if (coarse && level < 2) {
                Vec up = decode(coarse->stored[size_t(y >> 1) * coarse->width + (x >> 1)]);
                seed[2] = {2 * up.u, 2 * up.v};
            }
            if (y > 0)
                seed[3] = search.at(x, y - 1).w;
            if (x > 0)
                seed[4] = search.at(x - 1, y).w;
            for (int g = 0; g < 5; ++g) {
                seed[g] = limit(seed[g], b);
                seeds.note(t.seeds[g] == seed[g],
                           here + got(" group " + std::to_string(g), check::show(t.seeds[g]), check::show(seed[g])));
            }

            // Candidates and costs
            std::array<Vec, 45> candidate{};
            std::array<int, 45> cost{};
            int best = 0;
            for (int g = 0; g < 5; ++g)
                for (int dv = -1; dv <= 1; ++dv)
                    for (int du = -1; du <= 1; ++du) {
                        int n = 9 * g + 3 * (dv + 1) + (du + 1);
                        candidate[n] = limit({seed[g].u + du, seed[g].v + dv}, b);
                        cost[n] = block_cost(current_descriptors, reference_descriptors, x, y, candidate[n]);
                        if (cost[n] < cost[best])
                            best = n;
                    }
            for (int n = 0; n < 45; ++n) {
                candidates.note(t.candidates[n] == candidate[n],
                                here + got(" candidate " + std::to_string(n), check::show(t.candidates[n]),
                                           check::show(candidate[n])));
                costs.note(t.costs[n] == cost[n], here + got(" cost " + std::to_string(n), std::to_string(t.costs[n]),
                                                             std::to_string(cost[n])));
                if (cost[n] == cost[best] && !(candidate[n] == candidate[best]))
                    ++coverage.distinct_ties;
            }

            const Vec w = candidate[best];
            winners.note(t.winner == best && t.w == w,
                         here + got(" winner", std::to_string(t.winner) + " " + check::show(t.w),
                                    std::to_string(best) + " " + check::show(w)));

            // Subpixel fit
            auto neighbor = [&](int du, int dv, bool exists) {
                return exists ? block_cost(current_descriptors, reference_descriptors, x, y, {w.u + du, w.v + dv}) : -1;
            };
            int c0 = cost[best];
            int cl = neighbor(-1, 0, w.u - 1 >= b.umin);
            int cr = neighbor(1, 0, w.u + 1 <= b.umax);
            int cu = neighbor(0, -1, w.v - 1 >= b.vmin);
            int cd = neighbor(0, 1, w.v + 1 <= b.vmax);
            fit_costs.note(t.c0 == c0 && t.cl == cl && t.cr == cr && t.cu == cu && t.cd == cd,
                           here + got(" c0 cl cr cu cd",
                                      std::to_string(t.c0) + " " + std::to_string(t.cl) + " " + std::to_string(t.cr) +
                                          " " + std::to_string(t.cu) + " " + std::to_string(t.cd),
                                      std::to_string(c0) + " " + std::to_string(cl) + " " + std::to_string(cr) + " " +
                                          std::to_string(cu) + " " + std::to_string(cd)));

            AxisFit fx = fit_axis(w.u, b.umin, b.umax, cl, c0, cr);
            AxisFit fy = fit_axis(w.v, b.vmin, b.vmax, cu, c0, cd);
            offsets.note(t.qx == fx.q && t.qy == fy.q,
                         here + got(" qx qy", std::to_string(t.qx) + " " + std::to_string(t.qy),
                                    std::to_string(fx.q) + " " + std::to_string(fy.q)));
            for (const AxisFit& f : {fx, fy}) {
                ++coverage.branches[f.branch];
                if (f.q < 0)
                    ++coverage.negative;
            }

            // Texture, confidence and packing
            int texture = window_texture(current, x, y);
            bool textured = texture >= config.texture_threshold;
            textures.note(t.texture == texture && t.textured == textured,
                          here + got(" texture", std::to_string(t.texture), std::to_string(texture)));

            int code = confidence_code(textured, c0, cl, cr, cu, cd);
            ++coverage.codes[code];
            const int steps[5] = {1, 2, 4, 8, 12};
            for (int k = 0; k < 5; ++k)
                if (textured && c0 > 0 && 4 * confidence_curvature(c0, cl, cr, cu, cd) == steps[k] * c0)
                    ++coverage.step_ties[k];
            confidences.note(t.confidence == code,
                             here + got(" confidence", std::to_string(t.confidence), std::to_string(code)));

            uint32_t entry = entry_of(4 * w.u + fx.q, 4 * w.v + fy.q, code);
            uint32_t result_entry = search.result.entries[size_t(y) * width + x];
            entries.note(t.entry == entry && result_entry == entry,
                         here + got(" entry", check::show(result_entry), check::show(entry)));

            uint16_t word = encode(w, textured);
            stored.note(search.result.stored[size_t(y) * width + x] == word,
                        here + got(" stored", check::show(search.result.stored[size_t(y) * width + x]),
                                   check::show(word)));
        }

    for (const check::Tally* tally :
         {&seeds, &candidates, &costs, &winners, &fit_costs, &offsets, &textures, &confidences, &entries, &stored})
        CHECK_TALLY(*tally);
}

}  // namespace

// TIE RULE AND SEED CHAIN ON FLAT IMAGES
TEST(search_flat_ties) {
    Image flat = make(16, 8, [](int, int) { return 100; });
    Config config;
    Search search = run(2, flat, flat, nullptr, nullptr, config);

    check::Tally zero_cost("flat costs all zero");
    check::Tally first("flat winner is candidate 0");
    for (int y = 0; y < 8; ++y)
        for (int x = 0; x < 16; ++x) {
            const PixelTrace& t = search.at(x, y);
            zero_cost.note(std::all_of(t.costs.begin(), t.costs.end(), [](int c) { return c == 0; }), where(x, y));
            first.note(t.winner == 0, where(x, y) + " winner " + std::to_string(t.winner));
        }
    CHECK_TALLY(zero_cost);
    CHECK_TALLY(first);

    // Candidate 0 is the zero seed moved by (-1, -1), clamped
    CHECK_EQ(search.at(0, 0).w, (Vec{0, 0}));
    CHECK_EQ(search.at(1, 0).w, (Vec{-1, 0}));
    CHECK_EQ(search.at(0, 1).w, (Vec{0, -1}));
    CHECK_EQ(search.at(5, 3).w, (Vec{-1, -1}));

    CHECK_EQ(search.at(5, 1).seeds[3], (Vec{-1, 0}));
    CHECK_EQ(search.at(5, 1).seeds[4], (Vec{-1, -1}));
    CHECK_EQ(search.at(0, 3).seeds[3], (Vec{0, -1}));
    CHECK_EQ(search.at(0, 3).seeds[4], (Vec{0, 0}));
    CHECK_EQ(search.at(7, 0).seeds[3], (Vec{0, 0}));

    CHECK_EQ(search.at(5, 3).confidence, 1);
    CHECK_EQ(search.result.entries[3 * 16 + 5], 0xFCFCu);
    CHECK_EQ(search.result.stored[3 * 16 + 5], 0x7FF);
    CHECK_EQ(search.result.entries[0], 0x8000u);
    CHECK_EQ(search.result.stored[0], 0x000);
}

TEST(search_flat_fit_failure) {
    // Every pixel textured, all costs 0. The fit fails where both neighbors exist.
    Image flat = make(16, 8, [](int, int) { return 100; });
    Config config;
    config.texture_threshold = 0;
    Search search = run(2, flat, flat, nullptr, nullptr, config);

    const PixelTrace& inner = search.at(5, 3);
    CHECK_EQ(inner.w, (Vec{-1, -1}));
    CHECK_EQ(inner.cl, 0);
    CHECK_EQ(inner.cr, 0);
    CHECK_EQ(inner.qx, 0);
    CHECK_EQ(inner.qy, 0);
    CHECK_EQ(inner.textured, true);
    CHECK_EQ(inner.confidence, 2);

    // At (1, 1) the winner (-1, -1) sits on umin and vmin, so neither axis is fitted, and the one-sided
    // differences are 0 as well
    const PixelTrace& edge = search.at(1, 1);
    CHECK_EQ(edge.w, (Vec{-1, -1}));
    CHECK_EQ(edge.cl, -1);
    CHECK_EQ(edge.cr, 0);
    CHECK_EQ(edge.cu, -1);
    CHECK_EQ(edge.cd, 0);
    CHECK_EQ(edge.confidence, 2);
    CHECK_EQ(search.at(0, 0).confidence, 2);
    CHECK_EQ(search.result.stored[1 * 16 + 1], 0xFFF);
}

// SEED SUBSTITUTES AND CLAMPING
TEST(search_seed_clamps) {
    Image flat = make(32, 16, [](int, int) { return 60; });
    LevelResult temporal = uniform_field(1, 32, 16, {31, 15});
    LevelResult coarse = vector_field(2, 16, 8, 77);
    coarse.stored[2 * 16 + 5] = encode({-7, 3}, false);
    Search search = run(1, flat, flat, &temporal, &coarse, Config{});

    // Pixel (10, 5) has bounds -10..15 by -5..7
    const PixelTrace& t = search.at(10, 5);
    CHECK_EQ(t.seeds[1], (Vec{15, 7}));
    CHECK_EQ(t.candidates[9], (Vec{14, 6}));
    CHECK_EQ(t.candidates[13], (Vec{15, 7}));
    CHECK_EQ(t.candidates[17], (Vec{15, 7}));
    CHECK_EQ(t.seeds[2], (Vec{-10, 6}));
    CHECK_EQ(t.candidates[23], (Vec{-9, 6}));
    CHECK_EQ(t.candidates[24], (Vec{-10, 7}));
    CHECK_EQ(t.candidates[18], (Vec{-10, 5}));

    // (11, 4) reads the same coarse vector
    CHECK_EQ(search.at(11, 4).seeds[2], (Vec{-11, 6}));

    Search bare = run(1, flat, flat, nullptr, nullptr, Config{});
    CHECK_EQ(bare.at(10, 5).seeds[1], (Vec{0, 0}));
    CHECK_EQ(bare.at(10, 5).seeds[2], (Vec{0, 0}));
    CHECK_EQ(bare.at(10, 5).candidates[9], (Vec{-1, -1}));
    CHECK_EQ(bare.at(10, 5).candidates[26], (Vec{1, 1}));
}

TEST(search_level2_ignores_coarse) {
    Image flat = make(16, 8, [](int, int) { return 60; });
    LevelResult coarse = uniform_field(2, 8, 4, {5, 3});
    Search search = run(2, flat, flat, nullptr, &coarse, Config{});
    check::Tally tally("level 2 coarse seed is (0, 0)");
    for (int y = 0; y < 8; ++y)
        for (int x = 0; x < 16; ++x)
            tally.note(search.at(x, y).seeds[2] == Vec{0, 0}, where(x, y) + " got " + check::show(search.at(x, y).seeds[2]));
    CHECK_TALLY(tally);
}

// RANGE LIMIT
TEST(search_range_limit) {
    // Vertical stripes moved by 8 columns. The temporal seed finds the match
    // at u = -8, the level-2 range limit, and the cost is flat along v.
    unsigned seed = 5;
    int columns[32];
    for (int& column : columns)
        column = int(next(seed) & 0xFF);
    Image current = make(32, 16, [&](int x, int) { return columns[x]; });
    Image reference = make(32, 16, [&](int x, int) { return columns[std::min(x + 8, 31)]; });
    LevelResult temporal = uniform_field(2, 32, 16, {-8, 0});

    Descriptors current_descriptors = describe(current);
    Descriptors reference_descriptors = describe(reference);
    int zero_group_best = 216;
    for (int du = -1; du <= 1; ++du)
        zero_group_best = std::min(zero_group_best, block_cost(current_descriptors, reference_descriptors, 12, 5, {du, 0}));
    CHECK(zero_group_best > 0);
    CHECK_EQ(block_cost(current_descriptors, reference_descriptors, 12, 5, {-8, -1}), 0);

    Config config;
    config.texture_threshold = 0;
    Search search = run(2, current, reference, &temporal, nullptr, config);
    const PixelTrace& t = search.at(12, 5);
    CHECK_EQ(t.winner, 9);
    CHECK_EQ(t.w, (Vec{-8, -1}));
    CHECK_EQ(t.cl, -1);
    CHECK_EQ(t.qx, 0);
    CHECK_EQ(t.cu, 0);
    CHECK_EQ(t.cd, 0);
    CHECK_EQ(t.qy, 0);
    CHECK_EQ(t.confidence, 2);  // c0 = cu = cd = 0, so s = 0
    CHECK_EQ(t.entry, 0x17CE0u);

    config.texture_threshold = 8191;
    Search untextured = run(2, current, reference, &temporal, nullptr, config);
    CHECK_EQ(untextured.at(12, 5).w, (Vec{-8, -1}));
    CHECK_EQ(untextured.at(12, 5).confidence, 1);
    CHECK_EQ(untextured.at(12, 5).entry, 0xFCE0u);
}

// TEXTURE THRESHOLD
TEST(search_texture_threshold) {
    Image current = noise(32, 16, 31);
    Image reference = moved(current, {1, 0}, 3, 4);
    int texture = window_texture(current, 10, 6);
    CHECK(texture > 0);

    Config config;
    config.texture_threshold = texture;
    Search at_threshold = run(2, current, reference, nullptr, nullptr, config);
    CHECK_EQ(at_threshold.at(10, 6).texture, texture);
    CHECK_EQ(at_threshold.at(10, 6).textured, true);
    CHECK_EQ(flow::stored_textured(at_threshold.result.stored[6 * 32 + 10]), true);
    CHECK(at_threshold.at(10, 6).confidence >= 2);

    config.texture_threshold = texture + 1;
    Search above = run(2, current, reference, nullptr, nullptr, config);
    CHECK_EQ(above.at(10, 6).textured, false);
    CHECK_EQ(above.result.stored[6 * 32 + 10] & 0x800, 0);
    CHECK_EQ(above.at(10, 6).confidence, 1);

    CHECK_EQ(Config{}.texture_threshold, 160);
}

// TRACE ROW SELECTION
TEST(search_trace_rows) {
    Image current = noise(16, 8, 8);
    Image reference = moved(current, {0, 1}, 9, 0);
    std::vector<PixelTrace> trace;
    flow::search_level(2, current, reference, nullptr, nullptr, Config{}, {2, 3}, &trace);
    CHECK_EQ(trace.size(), size_t(32));
    CHECK(std::all_of(trace.begin(), trace.end(), [](const PixelTrace& t) { return t.y == 2 || t.y == 3; }));

    trace.clear();
    flow::search_level(2, current, reference, nullptr, nullptr, Config{}, {}, &trace);
    CHECK_EQ(trace.size(), size_t(0));
}

// EVERY RULE ON EVERY PIXEL
TEST(search_rules_random) {
    Coverage coverage;

    Image textured = noise(32, 16, 101);
    LevelResult temporal2 = vector_field(2, 32, 16, 202);
    check_search("level 2", 2, textured, moved(textured, {3, -1}, 303, 20), &temporal2, nullptr, Config{}, coverage);

    Image smooth = make(48, 24, [](int x, int y) { return 100 + (x * 7 + y * 3) % 11 + ((x * y) % 5); });
    LevelResult coarse1 = vector_field(2, 24, 12, 404);
    check_search("level 1", 1, smooth, moved(smooth, {-5, 2}, 505, 3), nullptr, &coarse1, Config{}, coverage);

    Image wide = noise(80, 40, 606);
    LevelResult temporal0 = vector_field(0, 80, 40, 707);
    LevelResult coarse0 = vector_field(1, 40, 20, 808);
    check_search("level 0", 0, wide, moved(wide, {9, -4}, 909, 30), &temporal0, &coarse0, Config{}, coverage);

    Image half_flat = make(32, 16, [&](int x, int y) { return x < 16 ? 90 : pixel(textured, x, y); });
    Config low;
    low.texture_threshold = 40;
    check_search("level 2 half flat", 2, half_flat, moved(half_flat, {1, 1}, 222, 2), nullptr, nullptr, low, coverage);

    Image large_motion = noise(64, 32, 333);
    LevelResult temporal_large = uniform_field(2, 64, 32, {-8, 3});
    check_search("level 2 range limit", 2, large_motion, moved(large_motion, {-8, 3}, 444, 10), &temporal_large,
                 nullptr, Config{}, coverage);

    // The scenes above must reach every branch of the fit and every code
    const char* branch_names[kBranches] = {"range edge", "den <= 0", "a < den", "den <= a < 3 den", "a >= 3 den"};
    for (int i = 0; i < kBranches; ++i)
        check::report(coverage.branches[i] > 0, __FILE__, __LINE__, std::string("no pixel took fit branch ") + branch_names[i]);
    CHECK(coverage.negative > 0);
    for (int code = 1; code <= 7; ++code)
        check::report(coverage.codes[code] > 0, __FILE__, __LINE__, "no pixel with confidence " + std::to_string(code));
    const int steps[5] = {1, 2, 4, 8, 12};
    for (int k = 0; k < 5; ++k)
        check::report(coverage.step_ties[k] > 0, __FILE__, __LINE__,
                      "no textured pixel with 4 s = " + std::to_string(steps[k]) + " c0");
    CHECK(coverage.distinct_ties > 0);
}

TEST(fit_rule_examples) {
    // Checks the restated fit used above against worked values
    CHECK_EQ(fit_axis(0, -5, 5, 10, 0, 10).q, 0);
    CHECK_EQ(fit_axis(0, -5, 5, 30, 10, 20).q, 1);   // num 10, den 30, a 40
    CHECK_EQ(fit_axis(0, -5, 5, 20, 10, 30).q, -1);
    CHECK_EQ(fit_axis(0, -5, 5, 40, 0, 0).q, 2);     // a 160, 3 den 120
    CHECK_EQ(fit_axis(0, -5, 5, 0, 0, 40).q, -2);
    CHECK_EQ(fit_axis(0, -5, 5, 13, 10, 12).q, 0);   // a 4, den 5
    CHECK_EQ(fit_axis(0, -5, 5, 15, 10, 13).q, 1);   // a 8 equals den 8
    CHECK_EQ(fit_axis(0, -5, 5, 13, 10, 15).q, -1);
    CHECK_EQ(fit_axis(0, -5, 5, 20, 10, 12).q, 1);   // a 32, 3 den 36
    CHECK_EQ(fit_axis(0, -5, 5, 17, 10, 11).q, 2);   // a 24 equals 3 den 24
    CHECK_EQ(fit_axis(0, -5, 5, 5, 10, 5).branch, kFailed);
    CHECK_EQ(fit_axis(0, -5, 5, 10, 10, 10).branch, kFailed);
    CHECK_EQ(fit_axis(-5, -5, 5, 40, 0, 0).branch, kEdge);
    CHECK_EQ(fit_axis(5, -5, 5, 40, 0, 0).branch, kEdge);
}
