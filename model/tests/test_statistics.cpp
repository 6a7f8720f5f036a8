#include <numeric>
#include <sstream>
#include <string>
#include <vector>

#include "check.h"

using flow::FrameEvents;
using flow::FrameResult;
using flow::Image;
using flow::MotionStats;
using flow::Sequencer;
using flow::pack_entry;

namespace {

constexpr size_t kPixels = size_t(flow::kWidth0) * flow::kHeight0;

std::vector<uint32_t> uniform_frame(int vx, int vy, int confidence) {
    return std::vector<uint32_t>(kPixels, pack_entry(vx, vy, confidence));
}

uint32_t bins_total(const MotionStats& stats) {
    return std::accumulate(stats.bins.begin(), stats.bins.end(), 0u);
}

struct BinCase {
    int vx, vy, bin;
};

// One word per case, so each case must land in exactly its own bin
void check_bins(const char* name, const std::vector<BinCase>& cases) {
    check::Tally tally(name);
    for (const BinCase& c : cases) {
        const MotionStats stats = flow::motion_stats(0, {pack_entry(c.vx, c.vy, 7)}, 4);
        const std::string where = "(" + std::to_string(c.vx) + ", " + std::to_string(c.vy) + ")";
        tally.note(flow::stats_bin(c.vx, c.vy) == c.bin,
                   where + " in bin " + std::to_string(flow::stats_bin(c.vx, c.vy)) + ", expected " +
                       std::to_string(c.bin));
        tally.note(stats.bins[size_t(c.bin)] == 1 && stats.count == 1 && bins_total(stats) == 1,
                   where + " not counted once in bin " + std::to_string(c.bin));
        tally.note(stats.sum_x == c.vx && stats.sum_y == c.vy, where + " sums " + std::to_string(stats.sum_x) +
                                                                   ", " + std::to_string(stats.sum_y));
    }
    CHECK_TALLY(tally);
}

uint8_t grain(int x, int y) {
    uint32_t h = uint32_t(x) * 0x9E3779B1u ^ uint32_t(y) * 0x85EBCA77u;
    h ^= h >> 15;
    h *= 0x2C1B3C6Du;
    h ^= h >> 12;
    return uint8_t(h >> 24);
}

Image small_frame(int t) {
    Image image(256, 64);
    for (int y = 0; y < image.height; ++y)
        for (int x = 0; x < image.width; ++x)
            image.raw(x, y) = grain(x + 3 * t, y + t);
    return image;
}

}  // namespace

TEST(stats_zero_frame) {
    const MotionStats zero = flow::motion_stats(41, uniform_frame(0, 0, 7), 4);
    CHECK_EQ(zero.number, 41);
    CHECK_EQ(zero.count, 1024000);
    CHECK_EQ(zero.bins[0], 1024000);
    CHECK_EQ(bins_total(zero), 1024000);
    CHECK_EQ(zero.sum_x, 0);
    CHECK_EQ(zero.sum_y, 0);

    // Every vector within half a pel on both axes is zero motion
    std::vector<uint32_t> words;
    for (int vy = -2; vy <= 2; ++vy)
        for (int vx = -2; vx <= 2; ++vx)
            words.push_back(pack_entry(vx, vy, 5));
    const MotionStats near = flow::motion_stats(0, words, 4);
    CHECK_EQ(near.count, 25);
    CHECK_EQ(near.bins[0], 25);
    CHECK_EQ(near.sum_x, 0);
    CHECK_EQ(near.sum_y, 0);
}

TEST(stats_range_edges) {
    // x = -32 and +31.75 px, y = -16 and +15.75 px
    check_bins("range edges", {
        {-128, 0, 21}, {127, 0, 17}, {0, -64, 23}, {0, 63, 19},
        {-128, -64, 22}, {-128, 63, 21}, {127, -64, 24}, {127, 63, 17},
    });

    // Whole frames at the extremes reach the largest sums without wrapping
    const MotionStats low = flow::motion_stats(0, uniform_frame(-128, -64, 7), 4);
    CHECK_EQ(low.count, 1024000);
    CHECK_EQ(low.bins[22], 1024000);
    CHECK_EQ(low.sum_x, -131072000);
    CHECK_EQ(low.sum_y, -65536000);

    const MotionStats high = flow::motion_stats(0, uniform_frame(127, 63, 7), 4);
    CHECK_EQ(high.count, 1024000);
    CHECK_EQ(high.bins[17], 1024000);
    CHECK_EQ(high.sum_x, 130048000);
    CHECK_EQ(high.sum_y, 64512000);
}

TEST(stats_class_boundaries) {
    check_bins("zero limit", {
        {2, 0, 0}, {3, 0, 1}, {-2, 2, 0}, {-3, 2, 4}, {2, -2, 0}, {0, -3, 7}, {-2, -2, 0}, {3, 3, 2},
    });
    check_bins("magnitude limits", {
        {7, 0, 1}, {8, 0, 9}, {31, 0, 9}, {32, 0, 17},
        {0, -7, 7}, {0, -8, 15}, {0, -31, 15}, {0, -32, 23},
        {-7, 7, 4}, {-8, 8, 12}, {-31, -31, 14}, {-32, -32, 22},
    });
    check_bins("direction limits", {
        {6, 3, 2}, {7, 3, 1},
        {8, 4, 10}, {9, 4, 9}, {-8, 4, 12}, {-9, 4, 13},
        {4, 8, 10}, {4, 9, 11}, {4, -8, 16}, {4, -9, 15},
        {-4, -8, 14}, {-4, -9, 15}, {-8, -4, 14}, {-9, -4, 13},
        {-32, 16, 20}, {-33, 16, 21}, {16, 32, 18}, {16, 33, 19},
    });
}

TEST(stats_excluded_entries) {
    // Code c carries (c + 3, -c)
    std::vector<uint32_t> words;
    for (int code = 0; code < 8; ++code)
        words.push_back(pack_entry(code + 3, -code, code));

    const MotionStats reset_value = flow::motion_stats(0, words, 4);
    CHECK_EQ(reset_value.count, 4);
    CHECK_EQ(reset_value.sum_x, 34);
    CHECK_EQ(reset_value.sum_y, -22);
    CHECK_EQ(reset_value.bins[8], 1);
    CHECK_EQ(reset_value.bins[16], 3);
    CHECK_EQ(bins_total(reset_value), 4);

    // Untextured (1) and empty (0) entries stay out at every threshold
    for (int threshold = 0; threshold <= 2; ++threshold) {
        const MotionStats all = flow::motion_stats(0, words, threshold);
        CHECK_EQ(all.count, 6);
        CHECK_EQ(all.sum_x, 45);
        CHECK_EQ(all.sum_y, -27);
        CHECK_EQ(all.bins[1], 1);
        CHECK_EQ(all.bins[8], 2);
        CHECK_EQ(all.bins[16], 3);
    }

    const MotionStats best = flow::motion_stats(0, words, 7);
    CHECK_EQ(best.count, 1);
    CHECK_EQ(best.sum_x, 10);
    CHECK_EQ(best.sum_y, -7);
    CHECK_EQ(best.bins[16], 1);

    CHECK(!flow::stats_counted(pack_entry(5, 0, 1), 0));
    CHECK(!flow::stats_counted(pack_entry(0, 0, 0), 0));
    CHECK(!flow::stats_counted(pack_entry(5, 0, 3), 4));
    CHECK(flow::stats_counted(pack_entry(5, 0, 4), 4));
    CHECK(flow::stats_counted(pack_entry(5, 0, 2), 2));
}

TEST(stats_bins_add_to_count) {
    std::vector<uint32_t> words;
    uint32_t state = 12345;
    for (int i = 0; i < 200000; ++i) {
        state = state * 1664525u + 1013904223u;
        words.push_back(state >> 8 & 0xffffff);
    }
    for (int threshold = 0; threshold < 8; ++threshold) {
        const MotionStats stats = flow::motion_stats(0, words, threshold);
        check::report(bins_total(stats) == stats.count && stats.count > 0, __FILE__, __LINE__,
                      "threshold " + std::to_string(threshold) + ": bins add to " +
                          std::to_string(bins_total(stats)) + ", count " + std::to_string(stats.count));
    }
}

TEST(stats_published_by_valid_frames_only) {
    flow::Config config;
    config.stats_threshold = 5;
    Sequencer sequencer(config);

    const FrameResult first = sequencer.feed(small_frame(0));
    CHECK(!first.valid);
    CHECK(!first.stats_published);

    const FrameResult second = sequencer.feed(small_frame(1));
    CHECK(second.valid);
    CHECK(second.stats_published);
    CHECK_EQ(second.stats.number, 1);
    CHECK(second.stats == flow::motion_stats(1, second.flow_d, 5));
    CHECK(second.stats.count > 0);

    FrameEvents aborted;
    aborted.search_abort_level = 0;
    const FrameResult third = sequencer.feed(small_frame(2), aborted);
    CHECK(third.searched);
    CHECK(!third.valid);
    CHECK(!third.stats_published);

    FrameEvents dropped;
    dropped.capture_aborted = true;
    const FrameResult fourth = sequencer.feed(small_frame(3), dropped);
    CHECK(!fourth.triggered);
    CHECK(!fourth.stats_published);

    // The aborted capture clears the reference, so the next frame is not searched
    const FrameResult fifth = sequencer.feed(small_frame(4));
    CHECK(!fifth.searched);
    CHECK(!fifth.stats_published);

    const FrameResult sixth = sequencer.feed(small_frame(5));
    CHECK(sixth.valid);
    CHECK(sixth.stats_published);
    CHECK_EQ(sixth.stats.number, 4);
    CHECK(sixth.stats == flow::motion_stats(4, sixth.flow_d, 5));
}

TEST(stats_text_format) {
    MotionStats stats;
    stats.number = 65531;
    stats.count = 1024000;
    stats.sum_x = -131072000;
    stats.sum_y = 64512000;
    stats.bins[0] = 7;
    stats.bins[24] = 1023993;

    std::istringstream text(flow::format_stats(stats));
    std::vector<std::string> keys;
    std::string key;
    long long value;
    MotionStats read;
    while (text >> key >> value) {
        keys.push_back(key);
        if (key == "number") read.number = uint16_t(value);
        else if (key == "count") read.count = uint32_t(value);
        else if (key == "sum_x") read.sum_x = int32_t(value);
        else if (key == "sum_y") read.sum_y = int32_t(value);
        else if (key.rfind("bin_", 0) == 0) read.bins.at(size_t(std::stoi(key.substr(4)))) = uint32_t(value);
    }
    CHECK(text.eof());
    CHECK_EQ(keys.size(), 29);
    CHECK_EQ(keys.front(), std::string("number"));
    CHECK_EQ(keys.back(), std::string("bin_24"));
    CHECK(read == stats);
}
