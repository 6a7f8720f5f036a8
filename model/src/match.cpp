#include "flowmodel.h"

#include <algorithm>
#include <cstdlib>
#include <stdexcept>

namespace flow {

// BOUNDS AND COST
Bounds bounds(int level, int width, int height, int x, int y)
{
    const int rx = range_x(level);
    const int ry = range_y(level);
    return {std::max(-rx, -x), std::min(rx - 1, width - 1 - x), std::max(-ry, -y), std::min(ry - 1, height - 1 - y)};
}

Vec clamp(const Vec& d, const Bounds& b)
{
    return {std::clamp(d.u, b.umin, b.umax), std::clamp(d.v, b.vmin, b.vmax)};
}

int cost(const Census& current, const Census& reference, int x, int y, const Vec& d)
{
    int sum = 0;
    for (int j = -1; j <= 1; ++j)
        for (int i = -1; i <= 1; ++i)
            sum += __builtin_popcount(current.at(x + i, y + j) ^ reference.at(x + d.u + i, y + d.v + j));
    return sum;
}

// TEXTURE
int texture(const Image& image, int x, int y)
{
    int gx = 0;
    int gy = 0;
    for (int dy = -2; dy <= 2; ++dy)
        for (int dx = -2; dx <= 1; ++dx)
            gx += std::abs(image.at(x + dx + 1, y + dy) - image.at(x + dx, y + dy));
    for (int dx = -2; dx <= 2; ++dx)
        for (int dy = -2; dy <= 1; ++dy)
            gy += std::abs(image.at(x + dx, y + dy + 1) - image.at(x + dx, y + dy));
    return std::min(gx, gy);
}

// STORED VECTOR AND OUTPUT ENTRY
uint16_t pack_stored(const Vec& w, bool textured)
{
    return uint16_t((w.u & 0x3f) | ((w.v & 0x1f) << 6) | (textured ? 0x800 : 0));
}

static int sign_extend(uint32_t value, int bits)
{
    const uint32_t sign = 1u << (bits - 1);
    value &= (1u << bits) - 1;
    return int(value ^ sign) - int(sign);
}

Vec stored_vector(uint16_t stored) { return {sign_extend(stored, 6), sign_extend(stored >> 6, 5)}; }

bool stored_textured(uint16_t stored) { return (stored >> 11) & 1; }

uint32_t pack_entry(int vx, int vy, int confidence)
{
    return uint32_t(vx & 0xff) | (uint32_t(vy & 0x7f) << 8) | (uint32_t(confidence & 0x7) << 15);
}

int entry_vx(uint32_t entry) { return sign_extend(entry, 8); }
int entry_vy(uint32_t entry) { return sign_extend(entry >> 8, 7); }
int entry_confidence(uint32_t entry) { return (entry >> 15) & 0x7; }

// PACKING
std::array<uint32_t, 3> pack_group(const uint16_t* vectors)
{
    std::array<uint32_t, 3> words{};
    for (int k = 0; k < 8; ++k) {
        const uint32_t value = vectors[k] & 0xfff;
        const int bit = 12 * k;
        words[bit / 32] |= value << (bit % 32);
        if (bit % 32 > 20)
            words[bit / 32 + 1] |= value >> (32 - bit % 32);
    }
    return words;
}

void unpack_group(const uint32_t* words, uint16_t* vectors)
{
    for (int k = 0; k < 8; ++k) {
        const int bit = 12 * k;
        uint32_t value = words[bit / 32] >> (bit % 32);
        if (bit % 32 > 20)
            value |= words[bit / 32 + 1] << (32 - bit % 32);
        vectors[k] = uint16_t(value & 0xfff);
    }
}

std::vector<uint32_t> pack_row(const std::vector<uint16_t>& vectors)
{
    if (vectors.size() % 8 != 0)
        throw std::invalid_argument("pack_row: width is not a multiple of 8");
    std::vector<uint32_t> words;
    words.reserve(vectors.size() / 8 * 3);
    for (size_t m = 0; m < vectors.size(); m += 8) {
        const auto group = pack_group(&vectors[m]);
        words.insert(words.end(), group.begin(), group.end());
    }
    return words;
}

}  // namespace flow
