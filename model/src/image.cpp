#include "flowmodel.h"

#include <algorithm>

#include "parallel.h"

namespace flow {

int range_x(int level) { return 32 >> level; }
int range_y(int level) { return 16 >> level; }

uint8_t Image::at(int x, int y) const
{
    x = std::clamp(x, 0, width - 1);
    y = std::clamp(y, 0, height - 1);
    return pixels[size_t(y) * width + x];
}

uint32_t Census::at(int x, int y) const
{
    x = std::clamp(x, 0, width - 1);
    y = std::clamp(y, 0, height - 1);
    return descriptors[size_t(y) * width + x];
}

// PYRAMID
Image downsample(const Image& image)
{
    Image half(image.width / 2, image.height / 2);
    for (int y = 0; y < half.height; ++y) {
        for (int x = 0; x < half.width; ++x) {
            int sum = image.at(2 * x, 2 * y) + image.at(2 * x + 1, 2 * y) + image.at(2 * x, 2 * y + 1) +
                      image.at(2 * x + 1, 2 * y + 1);
            half.raw(x, y) = uint8_t((sum + 2) >> 2);
        }
    }
    return half;
}

Pyramid build_pyramid(const Image& level0)
{
    Pyramid pyramid;
    pyramid[0] = level0;
    for (int level = 1; level < kLevels; ++level)
        pyramid[level] = downsample(pyramid[level - 1]);
    return pyramid;
}

// CENSUS
uint32_t census_at(const Image& image, int x, int y)
{
    int center = image.at(x, y);
    uint32_t descriptor = 0;
    int bit = 0;
    for (int dy = -2; dy <= 2; ++dy) {
        for (int dx = -2; dx <= 2; ++dx) {
            if (dx == 0 && dy == 0)
                continue;
            if (image.at(x + dx, y + dy) < center)
                descriptor |= 1u << bit;
            ++bit;
        }
    }
    return descriptor;
}

Census census(const Image& image)
{
    Census result;
    result.width = image.width;
    result.height = image.height;
    result.descriptors.resize(size_t(image.width) * image.height);

    const int stride = image.width + 4;
    const std::vector<uint8_t> padded = pad(image.pixels.data(), image.width, image.height, 2);
    for_rows(image.height, [&](int first_row, int end_row) {
        for (int y = first_row; y < end_row; ++y) {
            for (int x = 0; x < image.width; ++x) {
                const uint8_t* center = &padded[size_t(y + 2) * stride + x + 2];
                uint32_t descriptor = 0;
                int bit = 0;
                for (int dy = -2; dy <= 2; ++dy) {
                    for (int dx = -2; dx <= 2; ++dx) {
                        if (dx == 0 && dy == 0)
                            continue;
                        descriptor |= uint32_t(center[dy * stride + dx] < *center) << bit;
                        ++bit;
                    }
                }
                result.descriptors[size_t(y) * image.width + x] = descriptor;
            }
        }
    });
    return result;
}

}  // namespace flow
