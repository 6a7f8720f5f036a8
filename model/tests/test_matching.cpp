#include <algorithm>
#include <string>

#include "check.h"

using flow::Bounds;
using flow::Census;
using flow::Vec;

namespace {

Census grid(int width, int height, uint32_t fill) {
    Census census;
    census.width = width;
    census.height = height;
    census.descriptors.assign(size_t(width) * height, fill);
    return census;
}

uint32_t& cell(Census& census, int x, int y) { return census.descriptors[size_t(y) * census.width + x]; }

int clamp_int(int value, int low, int high) { return value < low ? low : value > high ? high : value; }

int direct_cost(const Census& current, const Census& reference, int x, int y, Vec d) {
    int sum = 0;
    for (int j = -1; j <= 1; ++j)
        for (int i = -1; i <= 1; ++i) {
            uint32_t a = current.descriptors[size_t(clamp_int(y + j, 0, current.height - 1)) * current.width +
                                             clamp_int(x + i, 0, current.width - 1)];
            uint32_t b = reference.descriptors[size_t(clamp_int(y + d.v + j, 0, reference.height - 1)) * reference.width +
                                               clamp_int(x + d.u + i, 0, reference.width - 1)];
            sum += __builtin_popcount(a ^ b);
        }
    return sum;
}

void check_bounds(int level, int width, int height, int x, int y, Bounds expected, int line) {
    Bounds b = flow::bounds(level, width, height, x, y);
    bool same = b.umin == expected.umin && b.umax == expected.umax && b.vmin == expected.vmin && b.vmax == expected.vmax;
    check::report(same, __FILE__, line,
                  same ? std::string()
                       : "bounds(" + std::to_string(level) + ", " + std::to_string(width) + ", " +
                             std::to_string(height) + ", " + std::to_string(x) + ", " + std::to_string(y) +
                             ") = " + std::to_string(b.umin) + ".." + std::to_string(b.umax) + " by " +
                             std::to_string(b.vmin) + ".." + std::to_string(b.vmax) + ", expected " +
                             std::to_string(expected.umin) + ".." + std::to_string(expected.umax) + " by " +
                             std::to_string(expected.vmin) + ".." + std::to_string(expected.vmax));
}

}  // namespace

// COST
TEST(cost_known_xor) {
    Census current = grid(8, 4, 0x0F0);
    Census reference = grid(8, 4, 0x0FF);
    CHECK_EQ(flow::cost(current, reference, 4, 2, {1, -1}), 36);
    CHECK_EQ(flow::cost(current, reference, 0, 0, {0, 0}), 36);
    CHECK_EQ(flow::cost(current, current, 3, 1, {2, 1}), 0);

    Census zero = grid(8, 4, 0);
    Census ones = grid(8, 4, 0xFFFFFF);
    CHECK_EQ(flow::cost(zero, ones, 3, 2, {0, 0}), 216);
    CHECK_EQ(flow::cost(ones, zero, 7, 3, {-7, -3}), 216);
}

TEST(cost_current_block_clamp) {
    Census current = grid(8, 4, 0);
    Census reference = grid(8, 4, 0);
    cell(current, 0, 0) = 0xFFFFFF;

    CHECK_EQ(flow::cost(current, reference, 0, 0, {0, 0}), 96);
    CHECK_EQ(flow::cost(current, reference, 0, 0, {3, 2}), 96);
    CHECK_EQ(flow::cost(current, reference, 1, 0, {0, 0}), 48);
    CHECK_EQ(flow::cost(current, reference, 1, 1, {0, 0}), 24);
    CHECK_EQ(flow::cost(current, reference, 2, 2, {-2, -2}), 0);
}

TEST(cost_reference_block_clamp) {
    Census current = grid(8, 4, 0);
    Census reference = grid(8, 4, 0);
    cell(reference, 7, 3) = 0xFFFFFF;

    CHECK_EQ(flow::cost(current, reference, 6, 2, {1, 1}), 96);
    CHECK_EQ(flow::cost(current, reference, 5, 1, {2, 2}), 96);
    CHECK_EQ(flow::cost(current, reference, 0, 0, {7, 3}), 96);
    CHECK_EQ(flow::cost(current, reference, 6, 2, {0, 0}), 24);
    CHECK_EQ(flow::cost(current, reference, 7, 1, {0, 1}), 48);
    CHECK_EQ(flow::cost(current, reference, 4, 1, {0, 0}), 0);
}

TEST(cost_axes) {
    Census current = grid(8, 4, 0);
    Census reference = grid(8, 4, 0);
    cell(reference, 3, 1) = 0x00F;
    cell(reference, 1, 3) = 0xFF0;

    CHECK_EQ(flow::cost(current, reference, 4, 2, {-1, -1}), 4);
    CHECK_EQ(flow::cost(current, reference, 4, 2, {1, 1}), 0);
    CHECK_EQ(flow::cost(current, reference, 4, 2, {0, -2}), 4);
    CHECK_EQ(flow::cost(current, reference, 4, 2, {2, -1}), 0);
    CHECK_EQ(flow::cost(current, reference, 2, 2, {1, -1}), 4);
    CHECK_EQ(flow::cost(current, reference, 2, 2, {-1, 1}), 16);
}

TEST(cost_random_descriptors) {
    Census current = grid(16, 8, 0);
    Census reference = grid(16, 8, 0);
    unsigned seed = 11;
    for (auto* census : {&current, &reference})
        for (auto& value : census->descriptors) {
            seed = seed * 1664525u + 1013904223u;
            value = seed >> 8;
        }

    check::Tally tally("cost vs direct sum");
    int largest = 0;
    for (int y = 0; y < 8; ++y)
        for (int x = 0; x < 16; ++x)
            for (int v = -y; v < 8 - y; v += 3)
                for (int u = -x; u < 16 - x; u += 2) {
                    int expected = direct_cost(current, reference, x, y, {u, v});
                    int actual = flow::cost(current, reference, x, y, {u, v});
                    largest = std::max(largest, actual);
                    tally.note(actual == expected, "p (" + std::to_string(x) + ", " + std::to_string(y) + ") d (" +
                                                       std::to_string(u) + ", " + std::to_string(v) + ") got " +
                                                       std::to_string(actual) + " expected " + std::to_string(expected));
                }
    CHECK_TALLY(tally);
    CHECK(largest <= 216);
}

// BOUNDS
TEST(search_ranges) {
    CHECK_EQ(flow::range_x(0), 32);
    CHECK_EQ(flow::range_y(0), 16);
    CHECK_EQ(flow::range_x(1), 16);
    CHECK_EQ(flow::range_y(1), 8);
    CHECK_EQ(flow::range_x(2), 8);
    CHECK_EQ(flow::range_y(2), 4);
}

TEST(bounds_level0) {
    check_bounds(0, 1280, 800, 640, 400, {-32, 31, -16, 15}, __LINE__);
    check_bounds(0, 1280, 800, 0, 0, {0, 31, 0, 15}, __LINE__);
    check_bounds(0, 1280, 800, 1279, 0, {-32, 0, 0, 15}, __LINE__);
    check_bounds(0, 1280, 800, 0, 799, {0, 31, -16, 0}, __LINE__);
    check_bounds(0, 1280, 800, 1279, 799, {-32, 0, -16, 0}, __LINE__);
    check_bounds(0, 1280, 800, 10, 5, {-10, 31, -5, 15}, __LINE__);
    check_bounds(0, 1280, 800, 1270, 795, {-32, 9, -16, 4}, __LINE__);
    check_bounds(0, 1280, 800, 32, 16, {-32, 31, -16, 15}, __LINE__);
    check_bounds(0, 1280, 800, 1248, 784, {-32, 31, -16, 15}, __LINE__);
    check_bounds(0, 1280, 800, 1249, 785, {-32, 30, -16, 14}, __LINE__);
}

TEST(bounds_level1) {
    check_bounds(1, 640, 400, 320, 200, {-16, 15, -8, 7}, __LINE__);
    check_bounds(1, 640, 400, 0, 0, {0, 15, 0, 7}, __LINE__);
    check_bounds(1, 640, 400, 639, 0, {-16, 0, 0, 7}, __LINE__);
    check_bounds(1, 640, 400, 0, 399, {0, 15, -8, 0}, __LINE__);
    check_bounds(1, 640, 400, 639, 399, {-16, 0, -8, 0}, __LINE__);
    check_bounds(1, 640, 400, 3, 392, {-3, 15, -8, 7}, __LINE__);
    check_bounds(1, 640, 400, 630, 6, {-16, 9, -6, 7}, __LINE__);
}

TEST(bounds_level2) {
    check_bounds(2, 320, 200, 160, 100, {-8, 7, -4, 3}, __LINE__);
    check_bounds(2, 320, 200, 0, 0, {0, 7, 0, 3}, __LINE__);
    check_bounds(2, 320, 200, 319, 0, {-8, 0, 0, 3}, __LINE__);
    check_bounds(2, 320, 200, 0, 199, {0, 7, -4, 0}, __LINE__);
    check_bounds(2, 320, 200, 319, 199, {-8, 0, -4, 0}, __LINE__);
    check_bounds(2, 320, 200, 313, 197, {-8, 6, -4, 2}, __LINE__);
    check_bounds(2, 320, 200, 7, 3, {-7, 7, -3, 3}, __LINE__);
}

TEST(bounds_small_image) {
    check_bounds(0, 16, 8, 3, 2, {-3, 12, -2, 5}, __LINE__);
    check_bounds(2, 32, 16, 12, 5, {-8, 7, -4, 3}, __LINE__);
    check_bounds(1, 32, 16, 10, 5, {-10, 15, -5, 7}, __LINE__);
}

TEST(clamp_displacement) {
    Bounds b{-3, 12, -2, 5};
    CHECK_EQ(flow::clamp({100, -100}, b), (Vec{12, -2}));
    CHECK_EQ(flow::clamp({-7, 9}, b), (Vec{-3, 5}));
    CHECK_EQ(flow::clamp({4, 1}, b), (Vec{4, 1}));
    CHECK_EQ(flow::clamp({-3, 5}, b), (Vec{-3, 5}));
    CHECK_EQ(flow::clamp({13, -3}, b), (Vec{12, -2}));
}
