#include "check.h"

using flow::Image;

namespace {

void set_block(Image& image, int bx, int by, int top_left, int top_right, int bottom_left, int bottom_right) {
    image.raw(2 * bx, 2 * by) = uint8_t(top_left);
    image.raw(2 * bx + 1, 2 * by) = uint8_t(top_right);
    image.raw(2 * bx, 2 * by + 1) = uint8_t(bottom_left);
    image.raw(2 * bx + 1, 2 * by + 1) = uint8_t(bottom_right);
}

Image pattern(int width, int height, unsigned seed) {
    Image image(width, height);
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x) {
            seed = seed * 1103515245u + 12345u;
            image.raw(x, y) = uint8_t(seed >> 23);
        }
    return image;
}

// Plain 2x2 mean, written out for the test
Image halve(const Image& image) {
    Image half(image.width / 2, image.height / 2);
    for (int y = 0; y < half.height; ++y)
        for (int x = 0; x < half.width; ++x) {
            int sum = image.pixels[size_t(2 * y) * image.width + 2 * x] +
                      image.pixels[size_t(2 * y) * image.width + 2 * x + 1] +
                      image.pixels[size_t(2 * y + 1) * image.width + 2 * x] +
                      image.pixels[size_t(2 * y + 1) * image.width + 2 * x + 1];
            half.raw(x, y) = uint8_t((sum + 2) >> 2);
        }
    return half;
}

}  // namespace

TEST(image_at_clamps) {
    Image image = pattern(8, 4, 7);
    CHECK_EQ(image.at(3, 2), image.raw(3, 2));
    CHECK_EQ(image.at(-1, -5), image.raw(0, 0));
    CHECK_EQ(image.at(8, -1), image.raw(7, 0));
    CHECK_EQ(image.at(-2, 4), image.raw(0, 3));
    CHECK_EQ(image.at(100, 100), image.raw(7, 3));
    CHECK_EQ(image.at(5, -3), image.raw(5, 0));
    CHECK_EQ(image.at(9, 1), image.raw(7, 1));
}

TEST(downsample_rounding) {
    Image image(8, 4);
    set_block(image, 0, 0, 1, 1, 1, 2);          // 5 + 2 >> 2 = 1
    set_block(image, 1, 0, 1, 2, 2, 2);          // 7 + 2 >> 2 = 2
    set_block(image, 2, 0, 255, 255, 255, 255);
    set_block(image, 3, 0, 0, 0, 0, 1);          // 3 + 2 >> 2 = 0
    set_block(image, 0, 1, 0, 0, 0, 2);          // 4 + 2 >> 2 = 1
    set_block(image, 1, 1, 255, 255, 255, 254);  // 1021 + 2 >> 2 = 255
    set_block(image, 2, 1, 0, 0, 0, 8);
    set_block(image, 3, 1, 10, 20, 30, 41);      // 101 + 2 >> 2 = 25

    Image half = flow::downsample(image);
    CHECK_EQ(half.width, 4);
    CHECK_EQ(half.height, 2);
    CHECK_EQ(half.pixels.size(), size_t(8));
    if (half.pixels.size() != 8)
        return;

    const int expected[8] = {1, 2, 255, 0, 1, 255, 2, 25};
    for (int i = 0; i < 8; ++i)
        CHECK_EQ(int(half.pixels[i]), expected[i]);
}

TEST(pyramid_levels) {
    Image level0 = pattern(32, 16, 99);
    flow::Pyramid pyramid = flow::build_pyramid(level0);

    CHECK_EQ(pyramid[0].width, 32);
    CHECK_EQ(pyramid[0].height, 16);
    CHECK_EQ(pyramid[1].width, 16);
    CHECK_EQ(pyramid[1].height, 8);
    CHECK_EQ(pyramid[2].width, 8);
    CHECK_EQ(pyramid[2].height, 4);

    Image level1 = halve(level0);
    Image level2 = halve(level1);
    CHECK(pyramid[0].pixels == level0.pixels);
    CHECK(pyramid[1].pixels == level1.pixels);
    CHECK(pyramid[2].pixels == level2.pixels);
}

TEST(pyramid_full_size) {
    Image level0 = pattern(flow::kWidth0, flow::kHeight0, 5);
    flow::Pyramid pyramid = flow::build_pyramid(level0);
    Image level1 = halve(level0);
    Image level2 = halve(level1);

    CHECK_EQ(pyramid[1].width, 640);
    CHECK_EQ(pyramid[1].height, 400);
    CHECK_EQ(pyramid[2].width, 320);
    CHECK_EQ(pyramid[2].height, 200);
    CHECK(pyramid[1].pixels == level1.pixels);
    CHECK(pyramid[2].pixels == level2.pixels);
}
