#include <array>
#include <string>

#include "check.h"

using flow::Vec;

namespace {

uint16_t stored_by_hand(int u, int v, bool textured) {
    return uint16_t((u & 0x3F) | ((v & 0x1F) << 6) | (textured ? 0x800 : 0));
}

// Bit-by-bit placement into a 96-bit group
std::array<uint32_t, 3> group_by_hand(const uint16_t* vectors) {
    std::array<uint32_t, 3> words{};
    for (int k = 0; k < 8; ++k)
        for (int bit = 0; bit < 12; ++bit)
            if ((vectors[k] >> bit) & 1) {
                int position = 12 * k + bit;
                words[position / 32] |= 1u << (position % 32);
            }
    return words;
}

}  // namespace

// STORED VECTOR
TEST(stored_vector_fields) {
    CHECK_EQ(flow::pack_stored({-1, -1}, false), 0x7FF);
    CHECK_EQ(flow::pack_stored({-32, -16}, true), 0xC20);
    CHECK_EQ(flow::pack_stored({31, 15}, false), 0x3DF);
    CHECK_EQ(flow::pack_stored({0, 0}, true), 0x800);
    CHECK_EQ(flow::pack_stored({1, 0}, false), 0x001);
    CHECK_EQ(flow::pack_stored({0, 1}, false), 0x040);
    CHECK_EQ(flow::pack_stored({-8, -4}, false), 0x738);

    CHECK_EQ(flow::stored_vector(0x7FF), (Vec{-1, -1}));
    CHECK_EQ(flow::stored_vector(0xC20), (Vec{-32, -16}));
    CHECK_EQ(flow::stored_vector(0x3DF), (Vec{31, 15}));
    CHECK_EQ(flow::stored_vector(0x738), (Vec{-8, -4}));
    CHECK_EQ(flow::stored_textured(0xC20), true);
    CHECK_EQ(flow::stored_textured(0x7FF), false);
}

TEST(stored_vector_all_values) {
    check::Tally pack("pack_stored");
    check::Tally unpack("stored_vector and stored_textured");
    for (int t = 0; t < 2; ++t)
        for (int v = -16; v <= 15; ++v)
            for (int u = -32; u <= 31; ++u) {
                std::string where = "(" + std::to_string(u) + ", " + std::to_string(v) + ", " + std::to_string(t) + ")";
                uint16_t expected = stored_by_hand(u, v, t);
                pack.note(flow::pack_stored({u, v}, t) == expected, where);
                unpack.note(flow::stored_vector(expected) == Vec{u, v} && flow::stored_textured(expected) == bool(t), where);
            }
    CHECK_TALLY(pack);
    CHECK_TALLY(unpack);
}

// OUTPUT ENTRY
TEST(entry_fields) {
    CHECK_EQ(flow::pack_entry(-128, -64, 7), 0x3C080u);
    CHECK_EQ(flow::pack_entry(127, 63, 1), 0xBF7Fu);
    CHECK_EQ(flow::pack_entry(-1, -1, 0), 0x7FFFu);
    CHECK_EQ(flow::pack_entry(0, 0, 4), 0x20000u);
    CHECK_EQ(flow::pack_entry(-4, -4, 1), 0xFCFCu);
    CHECK_EQ(flow::pack_entry(-32, -4, 2), 0x17CE0u);

    CHECK_EQ(flow::entry_vx(0x3C080u), -128);
    CHECK_EQ(flow::entry_vy(0x3C080u), -64);
    CHECK_EQ(flow::entry_confidence(0x3C080u), 7);
    CHECK_EQ(flow::entry_vx(0xBF7Fu), 127);
    CHECK_EQ(flow::entry_vy(0xBF7Fu), 63);
    CHECK_EQ(flow::entry_confidence(0xBF7Fu), 1);
}

TEST(entry_all_values) {
    check::Tally tally("pack_entry and its fields");
    for (int confidence = 0; confidence < 8; ++confidence)
        for (int vy = -64; vy <= 63; ++vy)
            for (int vx = -128; vx <= 127; ++vx) {
                uint32_t expected = uint32_t(vx & 0xFF) | (uint32_t(vy & 0x7F) << 8) | (uint32_t(confidence) << 15);
                uint32_t entry = flow::pack_entry(vx, vy, confidence);
                tally.note(entry == expected && flow::entry_vx(expected) == vx && flow::entry_vy(expected) == vy &&
                               flow::entry_confidence(expected) == confidence,
                           "(" + std::to_string(vx) + ", " + std::to_string(vy) + ", " + std::to_string(confidence) + ")");
            }
    CHECK_TALLY(tally);
}

// GROUP OF EIGHT
TEST(group_bit_placement) {
    uint16_t vectors[8] = {};
    vectors[0] = 0xABC;
    std::array<uint32_t, 3> words = flow::pack_group(vectors);
    CHECK_EQ(words[0], 0xABCu);
    CHECK_EQ(words[1], 0u);
    CHECK_EQ(words[2], 0u);

    // Vector 2 straddles words 0 and 1, vector 5 words 1 and 2
    uint16_t straddle[8] = {};
    straddle[2] = 0xFFF;
    straddle[5] = 0x123;
    words = flow::pack_group(straddle);
    CHECK_EQ(words[0], 0xFF000000u);
    CHECK_EQ(words[1], 0x3000000Fu);
    CHECK_EQ(words[2], 0x12u);

    uint16_t last[8] = {};
    last[7] = 0xFFF;
    words = flow::pack_group(last);
    CHECK_EQ(words[0], 0u);
    CHECK_EQ(words[1], 0u);
    CHECK_EQ(words[2], 0xFFF00000u);

    uint16_t counting[8] = {0x001, 0x002, 0x003, 0x004, 0x005, 0x006, 0x007, 0x008};
    words = flow::pack_group(counting);
    CHECK_EQ(words[0], 0x03002001u);
    CHECK_EQ(words[1], 0x60050040u);
    CHECK_EQ(words[2], 0x00800700u);
}

TEST(group_round_trip) {
    unsigned seed = 21;
    check::Tally pack("pack_group");
    check::Tally unpack("unpack_group");
    for (int trial = 0; trial < 200; ++trial) {
        uint16_t vectors[8];
        for (auto& vector : vectors) {
            seed = seed * 1664525u + 1013904223u;
            vector = uint16_t(seed >> 20);
        }
        std::array<uint32_t, 3> expected = group_by_hand(vectors);
        pack.note(flow::pack_group(vectors) == expected, "trial " + std::to_string(trial));

        uint16_t back[8] = {};
        flow::unpack_group(expected.data(), back);
        bool same = true;
        for (int k = 0; k < 8; ++k)
            same = same && back[k] == vectors[k];
        unpack.note(same, "trial " + std::to_string(trial));
    }
    CHECK_TALLY(pack);
    CHECK_TALLY(unpack);
}

TEST(row_packing) {
    std::vector<uint16_t> row(32);
    for (int x = 0; x < 32; ++x)
        row[x] = stored_by_hand((x % 64) - 16, (x % 32) - 16, x & 1);

    std::vector<uint32_t> words = flow::pack_row(row);
    CHECK_EQ(words.size(), size_t(12));
    if (words.size() != 12)
        return;
    for (int m = 0; m < 4; ++m) {
        std::array<uint32_t, 3> expected = group_by_hand(&row[8 * m]);
        for (int i = 0; i < 3; ++i)
            CHECK_EQ(words[3 * m + i], expected[i]);
    }
}
