#include "check.h"

using flow::Image;

namespace {

Image flat(int width, int height, int value) {
    Image image(width, height);
    for (auto& pixel : image.pixels)
        pixel = uint8_t(value);
    return image;
}

}  // namespace

TEST(census_named_bits) {
    struct Case {
        int dx, dy, bit;
    };
    const Case cases[] = {{-2, -2, 0}, {-1, -2, 1}, {2, -2, 4}, {-2, -1, 5}, {-1, 0, 11},
                          {1, 0, 12},  {2, 0, 13},  {0, 1, 16}, {-2, 2, 19}, {2, 2, 23}};
    for (const Case& c : cases) {
        Image image = flat(8, 8, 100);
        image.raw(3 + c.dx, 3 + c.dy) = 99;
        CHECK_EQ(flow::census_at(image, 3, 3), 1u << c.bit);
    }
}

TEST(census_raster_order) {
    int k = 0;
    for (int dy = -2; dy <= 2; ++dy)
        for (int dx = -2; dx <= 2; ++dx) {
            if (dx == 0 && dy == 0)
                continue;
            Image image = flat(8, 8, 100);
            image.raw(4 + dx, 4 + dy) = 0;
            CHECK_EQ(flow::census_at(image, 4, 4), 1u << k);
            ++k;
        }
    CHECK_EQ(k, 24);
}

TEST(census_compare_direction) {
    Image image = flat(8, 8, 100);
    image.raw(2, 2) = 101;  // brighter, bit 0
    image.raw(3, 2) = 100;  // equal, bit 1
    image.raw(4, 2) = 99;   // darker, bit 2
    CHECK_EQ(flow::census_at(image, 4, 4), 1u << 2);

    Image dark_center = flat(8, 8, 100);
    dark_center.raw(4, 4) = 10;
    CHECK_EQ(flow::census_at(dark_center, 4, 4), 0u);

    Image bright_center = flat(8, 8, 100);
    bright_center.raw(4, 4) = 200;
    CHECK_EQ(flow::census_at(bright_center, 4, 4), 0xFFFFFFu);
}

TEST(census_corners) {
    // Each corner is brighter than the rest. Neighbors that clamp onto the
    // corner itself compare equal and give 0.
    Image image = flat(8, 8, 50);
    image.raw(0, 0) = 100;
    image.raw(7, 0) = 100;
    image.raw(0, 7) = 100;
    image.raw(7, 7) = 100;

    CHECK_EQ(flow::census_at(image, 0, 0), 0xFFF318u);
    CHECK_EQ(flow::census_at(image, 7, 0), 0xFFCC63u);
    CHECK_EQ(flow::census_at(image, 0, 7), 0xC633FFu);
    CHECK_EQ(flow::census_at(image, 7, 7), 0x18CFFFu);
}

TEST(census_clamped_neighbor) {
    // The dark corner pixel is read by the four neighbors at dx, dy in -2..-1
    Image image = flat(8, 8, 100);
    image.raw(0, 0) = 0;
    CHECK_EQ(flow::census_at(image, 1, 1), 0x63u);
    CHECK_EQ(flow::census_at(image, 2, 2), 0x1u);
    CHECK_EQ(flow::census_at(image, 0, 1), 0xE7u);

    Image bottom = flat(8, 8, 100);
    bottom.raw(7, 7) = 0;
    CHECK_EQ(flow::census_at(bottom, 6, 6), 0xC60000u);
}

TEST(census_image) {
    Image image(16, 8);
    unsigned seed = 3;
    for (auto& pixel : image.pixels) {
        seed = seed * 1664525u + 1013904223u;
        pixel = uint8_t(seed >> 28);  // few levels, many equal neighbors
    }

    flow::Census descriptors = flow::census(image);
    CHECK_EQ(descriptors.width, 16);
    CHECK_EQ(descriptors.height, 8);
    CHECK_EQ(descriptors.descriptors.size(), size_t(128));
    if (descriptors.descriptors.size() != 128)
        return;

    check::Tally same("census vs census_at");
    check::Tally width("24-bit descriptors");
    for (int y = 0; y < 8; ++y)
        for (int x = 0; x < 16; ++x) {
            uint32_t value = descriptors.descriptors[size_t(y) * 16 + x];
            same.note(value == flow::census_at(image, x, y), "at (" + std::to_string(x) + ", " + std::to_string(y) + ")");
            width.note((value >> 24) == 0, "at (" + std::to_string(x) + ", " + std::to_string(y) + ")");
        }
    CHECK_TALLY(same);
    CHECK_TALLY(width);

    CHECK_EQ(descriptors.at(-3, -1), descriptors.descriptors[0]);
    CHECK_EQ(descriptors.at(20, 2), descriptors.descriptors[2 * 16 + 15]);
    CHECK_EQ(descriptors.at(4, 9), descriptors.descriptors[7 * 16 + 4]);
}
