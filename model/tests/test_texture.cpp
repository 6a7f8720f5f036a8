#include "check.h"

using flow::Image;

namespace {

template <typename Rule>
Image make(int width, int height, Rule rule) {
    Image image(width, height);
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x)
            image.raw(x, y) = uint8_t(rule(x, y));
    return image;
}

}  // namespace

TEST(texture_single_edges) {
    const int columns[8] = {0, 50, 10, 200, 30, 90, 0, 255};
    Image vertical = make(8, 8, [&](int x, int) { return columns[x]; });
    Image horizontal = make(8, 8, [&](int, int y) { return columns[y]; });

    CHECK_EQ(flow::texture(vertical, 4, 4), 0);
    CHECK_EQ(flow::texture(vertical, 0, 0), 0);
    CHECK_EQ(flow::texture(vertical, 7, 5), 0);
    CHECK_EQ(flow::texture(horizontal, 4, 4), 0);
    CHECK_EQ(flow::texture(horizontal, 2, 7), 0);
}

TEST(texture_checkerboard) {
    Image board = make(8, 8, [](int x, int y) { return ((x + y) & 1) ? 10 : 0; });
    CHECK_EQ(flow::texture(board, 4, 4), 200);
    CHECK_EQ(flow::texture(board, 0, 0), 100);
    CHECK_EQ(flow::texture(board, 7, 7), 100);
    CHECK_EQ(flow::texture(board, 7, 3), 100);

    Image full = make(8, 8, [](int x, int y) { return ((x + y) & 1) ? 255 : 0; });
    CHECK_EQ(flow::texture(full, 4, 4), 5100);
}

TEST(texture_minimum) {
    Image steep_y = make(8, 8, [](int x, int y) { return 3 * x + 10 * y; });
    CHECK_EQ(flow::texture(steep_y, 4, 4), 60);
    CHECK_EQ(flow::texture(steep_y, 7, 4), 30);
    CHECK_EQ(flow::texture(steep_y, 0, 4), 30);
    CHECK_EQ(flow::texture(steep_y, 7, 7), 30);

    Image steep_x = make(8, 8, [](int x, int y) { return 10 * x + 3 * y; });
    CHECK_EQ(flow::texture(steep_x, 4, 4), 60);
    CHECK_EQ(flow::texture(steep_x, 4, 0), 30);
}
