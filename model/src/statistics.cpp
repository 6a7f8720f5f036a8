#include "flowmodel.h"

#include <algorithm>
#include <cstdlib>
#include <sstream>

namespace flow {

namespace {

// CLASS BOUNDARIES, QUARTER PELS
constexpr int kZeroLimit = 2;     // max(|vx|, |vy|) <= 2 is zero motion
constexpr int kMediumFirst = 8;
constexpr int kFastFirst = 32;
constexpr int kLowestCounted = 2;  // codes 0 and 1 carry no textured vector

// Counters wrap at their register width like the hardware, which never reaches it at 1280 x 800.
uint32_t wrap_unsigned(int64_t value, int bits) { return uint32_t(value & ((int64_t(1) << bits) - 1)); }

int32_t wrap_signed(int64_t value, int bits)
{
    const int64_t size = int64_t(1) << bits;
    int64_t low = value & (size - 1);
    if (low >= size / 2)
        low -= size;
    return int32_t(low);
}

}  // namespace

bool MotionStats::operator==(const MotionStats& other) const
{
    return number == other.number && count == other.count && sum_x == other.sum_x && sum_y == other.sum_y &&
           bins == other.bins;
}

bool stats_counted(uint32_t entry, int threshold)
{
    const int confidence = entry_confidence(entry);
    return confidence >= kLowestCounted && confidence >= threshold;
}

int stats_bin(int vx, int vy)
{
    const int ax = std::abs(vx);
    const int ay = std::abs(vy);
    const int magnitude = std::max(ax, ay);
    if (magnitude <= kZeroLimit)
        return 0;

    const int band = magnitude >= kFastFirst ? 2 : magnitude >= kMediumFirst ? 1 : 0;

    // Sectors of 2:1 slope, so a vector exactly on a boundary is diagonal
    int direction;
    if (ax > 2 * ay)
        direction = vx > 0 ? 0 : 4;
    else if (ay > 2 * ax)
        direction = vy > 0 ? 2 : 6;
    else if (vx > 0)
        direction = vy > 0 ? 1 : 7;
    else
        direction = vy > 0 ? 3 : 5;

    return 1 + 8 * band + direction;
}

MotionStats motion_stats(uint16_t number, const std::vector<uint32_t>& flow_d, int threshold)
{
    MotionStats stats;
    stats.number = number;
    for (uint32_t word : flow_d) {
        const uint32_t entry = word & 0x3ffff;
        if (!stats_counted(entry, threshold))
            continue;
        const int vx = entry_vx(entry);
        const int vy = entry_vy(entry);
        uint32_t& bin = stats.bins[size_t(stats_bin(vx, vy))];
        bin = wrap_unsigned(int64_t(bin) + 1, 20);
        stats.count = wrap_unsigned(int64_t(stats.count) + 1, 20);
        stats.sum_x = wrap_signed(int64_t(stats.sum_x) + vx, 28);
        stats.sum_y = wrap_signed(int64_t(stats.sum_y) + vy, 27);
    }
    return stats;
}

std::string format_stats(const MotionStats& stats)
{
    std::ostringstream text;
    text << "number " << stats.number << "\ncount " << stats.count << "\nsum_x " << stats.sum_x << "\nsum_y "
         << stats.sum_y << '\n';
    for (int bin = 0; bin < kStatsBins; ++bin)
        text << "bin_" << bin << ' ' << stats.bins[size_t(bin)] << '\n';
    return text.str();
}

}  // namespace flow
