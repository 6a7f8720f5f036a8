#include "Vsearch_tile.h"
#include "flowmodel.h"
#include "verilated.h"

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <vector>

using namespace flow;

namespace {

struct Options {
    int level = 2;
    int seed = 1;
    bool temporal = true;
    int stall_percent = 0;
    int credit_lag = 0;  // 0 gives unlimited row credit
    int threshold = kDefaultTextureThreshold;
    long max_cycles = 20000000;
    int report = 10;
    bool corrupt = false;
    int left_lead = 24;  // rows of left seeds fed ahead of the completed rows  // flip one reference descriptor bit to show that the comparison fails
};

Image make_reference(int width, int height, std::mt19937& random)
{
    Image image(width, height);
    std::uniform_int_distribution<int> noise(0, 255);
    std::vector<int> coarse(size_t((width / 8 + 2) * (height / 8 + 2)));
    for (auto& value : coarse)
        value = noise(random);
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x) {
            const int cx = x / 8, cy = y / 8;
            int value = (coarse[size_t(cy * (width / 8 + 2) + cx)] * 3 + noise(random)) / 4;
            if ((x / 40 + y / 30) % 5 == 0)
                value = 120 + (noise(random) & 3);  // flat patches
            image.raw(x, y) = uint8_t(value);
        }
    return image;
}

Image make_current(const Image& reference, int level, std::mt19937& random)
{
    Image image(reference.width, reference.height);
    std::uniform_int_distribution<int> jitter(-6, 6);
    const int rx = range_x(level), ry = range_y(level);
    for (int y = 0; y < image.height; ++y)
        for (int x = 0; x < image.width; ++x) {
            // motion varies by region, some of it beyond the search range
            const int u = ((x / 24) % 7) - 3 + ((y / 50) % 2 ? rx - 2 : 0);
            const int v = ((y / 20) % 5) - 2 + ((x / 60) % 3 == 2 ? -ry : 0);
            image.raw(x, y) = uint8_t(std::clamp(reference.at(x - u, y - v) + jitter(random), 0, 255));
        }
    return image;
}

LevelResult random_vectors(int level, int width, int height, std::mt19937& random)
{
    LevelResult result;
    result.level = level;
    result.width = width;
    result.height = height;
    result.stored.resize(size_t(width) * height);
    result.entries.resize(size_t(width) * height);
    std::uniform_int_distribution<int> bits(0, 4095);
    std::uniform_int_distribution<int> small(-3, 3);
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x) {
            // mostly plausible vectors, some arbitrary ones to exercise clamping
            const int r = bits(random);
            uint16_t value;
            if (r % 4 == 0)
                value = uint16_t(r);
            else
                value = pack_stored({((x / 16) % 5) - 2 + small(random), ((y / 16) % 3) - 1 + small(random)}, r & 1);
            result.stored[size_t(y) * width + x] = value;
        }
    return result;
}

struct Stream {
    std::deque<std::vector<uint64_t>> words;  // each entry: fields of one transfer
};

}  // namespace

int main(int argc, char** argv)
{
    Options options;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        auto value = [&]() { return i + 1 < argc ? std::atoi(argv[++i]) : 0; };
        if (arg == "--level")
            options.level = value();
        else if (arg == "--seed")
            options.seed = value();
        else if (arg == "--no-temporal")
            options.temporal = false;
        else if (arg == "--stall")
            options.stall_percent = value();
        else if (arg == "--credit-lag")
            options.credit_lag = value();
        else if (arg == "--left-lead")
            options.left_lead = value();
        else if (arg == "--corrupt")
            options.corrupt = true;
        else if (arg == "--threshold")
            options.threshold = value();
        else if (arg.rfind("+", 0) == 0)
            continue;
        else {
            std::fprintf(stderr, "unknown argument %s\n", arg.c_str());
            return 2;
        }
    }

    Verilated::commandArgs(argc, argv);
    Vsearch_tile tile;
    const int tile_index = TILE_INDEX;

    // SCENE AND MODEL
    const int level = options.level;
    const int width = kWidth0 >> level, height = kHeight0 >> level;
    const int stripe = 320 >> level, x0 = tile_index * stripe;
    std::mt19937 random(uint32_t(options.seed));
    const Image reference = make_reference(width, height, random);
    const Image current = make_current(reference, level, random);
    const LevelResult temporal = random_vectors(level, width, height, random);
    const LevelResult coarse = random_vectors(level + 1, width / 2, height / 2, random);
    Config config;
    config.texture_threshold = options.threshold;
    config.temporal_enable = options.temporal;
    std::vector<PixelTrace> trace;
    TraceRequest request;
    request.first_row = 0;
    request.last_row = height - 1;
    const LevelResult expected = search_level(level, current, reference, options.temporal ? &temporal : nullptr,
                                              level < 2 ? &coarse : nullptr, config, request, &trace);
    const Census reference_census = census(reference);

    // STREAMS
    std::deque<std::array<uint64_t, 3>> ref_stream;  // row, word, data bits 63:0 ; data bits 71:64 in [2]
    std::vector<std::array<uint32_t, 3>> ref_words;
    const int ref_word_count = (width + 2) / 3;
    for (int y = 0; y < height; ++y)
        for (int w = 0; w < ref_word_count; ++w) {
            std::array<uint32_t, 3> d{};
            for (int j = 0; j < 3; ++j)
                d[j] = reference_census.at(std::min(3 * w + j, width - 1), y);
            if (options.corrupt && y == 10 && w == (x0 + 6) / 3)
                d[0] ^= 1u << 7;
            ref_words.push_back(d);
        }
    struct CurWord { int row, word; uint32_t data; };
    std::deque<CurWord> cur_stream;
    const int first_word = std::max(x0 - 4, 0) / 4, last_word = std::min(x0 + stripe + 3, width - 1) / 4;
    for (int y = 0; y < height; ++y)
        for (int w = first_word; w <= last_word; ++w) {
            uint32_t data = 0;
            for (int j = 0; j < 4; ++j)
                data |= uint32_t(current.at(4 * w + j, y)) << (8 * j);
            cur_stream.push_back({y, w, data});
        }
    std::deque<uint16_t> tmp_stream, crs_stream;
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < stripe; ++x)
            tmp_stream.push_back(temporal.stored_at(x0 + x, y));
    if (level < 2)
        for (int y = 0; y < height / 2; ++y)
            for (int x = 0; x < stripe / 2; ++x)
                crs_stream.push_back(coarse.stored_at(x0 / 2 + x, y));

    // RUN
    std::uniform_int_distribution<int> percent(0, 99);
    auto stalled = [&]() { return options.stall_percent > 0 && percent(random) < options.stall_percent; };
    size_t ref_index = 0;
    int left_next = 0;
    int rows_done = 0;
    std::vector<int> row_results(size_t(height), 0);
    std::vector<uint8_t> seen(size_t(stripe) * height, 0);
    std::map<long, int> trace_seen;
    long errors = 0, trace_errors = 0, results = 0, traces = 0;
    auto report = [&](long& counter, const char* format, auto... args) {
        if (counter++ < options.report)
            std::printf(format, args...);
    };

    tile.core_clk = 0;
    tile.core_rst = 1;
    tile.level = uint8_t(level);
    tile.temporal_use = options.temporal;
    tile.texture_threshold = uint16_t(options.threshold);
    tile.start = 0;
    tile.row_credit = 1023;
    auto tick = [&]() {
        Verilated::threadContextp()->timeInc(1);
        tile.core_clk = 1;
        tile.eval();
        tile.core_clk = 0;
        tile.eval();
    };
    for (int i = 0; i < 4; ++i)
        tick();
    tile.core_rst = 0;
    tick();
    tile.start = 1;
    tick();
    tile.start = 0;

    long cycle = 0, last_progress = 0;
    bool busy_seen_low = false;
    for (; cycle < options.max_cycles; ++cycle) {
        // drive
        tile.ref_valid = ref_index < ref_words.size() && !stalled();
        if (ref_index < ref_words.size()) {
            const auto& d = ref_words[ref_index];
            tile.ref_row = uint16_t(ref_index / ref_word_count);
            tile.ref_word = uint16_t(ref_index % ref_word_count);
            tile.ref_data[0] = d[0] | (d[1] << 24);
            tile.ref_data[1] = (d[1] >> 8) | (d[2] << 16);
            tile.ref_data[2] = d[2] >> 16;
        }
        tile.cur_valid = !cur_stream.empty() && !stalled();
        if (!cur_stream.empty()) {
            tile.cur_row = uint16_t(cur_stream.front().row);
            tile.cur_word = uint16_t(cur_stream.front().word);
            tile.cur_data = cur_stream.front().data;
        }
        tile.tmp_valid = !tmp_stream.empty() && !stalled();
        tile.tmp_data = tmp_stream.empty() ? 0 : tmp_stream.front();
        tile.crs_valid = !crs_stream.empty() && !stalled();
        tile.crs_data = crs_stream.empty() ? 0 : crs_stream.front();
        tile.left_in_valid = 0;
        if (tile_index > 0 && left_next < height && left_next <= rows_done + options.left_lead && !stalled()) {
            const Vec w = stored_vector(expected.stored_at(x0 - 1, left_next));
            tile.left_in_valid = 1;
            tile.left_in_row = uint16_t(left_next);
            tile.left_in_vec = uint16_t(((w.v & 0x1f) << 6) | (w.u & 0x3f));
            ++left_next;
        }
        tile.row_credit = uint16_t(options.credit_lag > 0 ? std::min(1023, rows_done + options.credit_lag) : 1023);
        tile.eval();

        // handshakes, sampled before the edge
        const bool ref_fire = tile.ref_valid && tile.ref_ready;
        const bool cur_fire = tile.cur_valid && tile.cur_ready;
        const bool tmp_fire = tile.tmp_valid && tile.tmp_ready;
        const bool crs_fire = tile.crs_valid && tile.crs_ready;

        // outputs of the current cycle
        if (tile.res_valid) {
            ++results;
            last_progress = cycle;
            const int y = tile.res_row, x = tile.res_col;
            if (y >= height || x >= stripe) {
                report(errors, "result outside the stripe: row %d col %d\n", y, x);
            } else {
                const size_t pixel = size_t(y) * width + x0 + x;
                if (seen[size_t(y) * stripe + x]++)
                    report(errors, "duplicate result row %d col %d\n", y, x);
                if (tile.res_entry != expected.entries[pixel] || tile.res_stored != expected.stored[pixel])
                    report(errors, "row %d col %d: entry %05x stored %03x, model %05x %03x\n", y, x,
                           unsigned(tile.res_entry), unsigned(tile.res_stored), expected.entries[pixel],
                           expected.stored[pixel]);
                if (++row_results[size_t(y)] == stripe) {
                    while (rows_done < height && row_results[size_t(rows_done)] == stripe)
                        ++rows_done;
                }
            }
        }
        if (tile.trace_valid) {
            ++traces;
            const int y = tile.trace_row, x = tile.trace_col, slot = tile.trace_slot;
            const PixelTrace& t = trace[size_t(y) * width + x0 + x];
            const int cu = int(int8_t(uint8_t((tile.trace_center & 0x3f) << 2)) >> 2);
            const int cv = int(int8_t(uint8_t(((tile.trace_center >> 6) & 0x1f) << 3)) >> 3);
            int cost[9];
            for (int m = 0; m < 9; ++m)
                cost[m] = int((tile.trace_costs[(8 * m) / 32] >> ((8 * m) % 32)) & 0xff);
            if (trace_seen[(long(y) * 512 + x) * 8 + slot]++)
                report(trace_errors, "duplicate trace row %d col %d slot %d\n", y, x, slot);
            if (slot < 5) {
                if (cu != t.seeds[slot].u || cv != t.seeds[slot].v)
                    report(trace_errors, "row %d col %d slot %d: center %d,%d model %d,%d\n", y, x, slot, cu, cv,
                           t.seeds[slot].u, t.seeds[slot].v);
                for (int m = 0; m < 9; ++m)
                    if (cost[m] != t.costs[9 * slot + m]) {
                        report(trace_errors, "row %d col %d slot %d cand %d: cost %d model %d\n", y, x, slot, m,
                               cost[m], t.costs[9 * slot + m]);
                        break;
                    }
            } else {
                const int fit[5] = {t.c0, t.cl, t.cr, t.cu, t.cd};
                const int index[5] = {4, 3, 5, 1, 7};
                if (cu != t.w.u || cv != t.w.v)
                    report(trace_errors, "row %d col %d fit: center %d,%d winner %d,%d\n", y, x, cu, cv, t.w.u, t.w.v);
                for (int k = 0; k < 5; ++k)
                    if (fit[k] >= 0 && cost[index[k]] != fit[k]) {
                        report(trace_errors, "row %d col %d fit entry %d: cost %d model %d\n", y, x, index[k],
                               cost[index[k]], fit[k]);
                        break;
                    }
            }
        }
        if (cycle - last_progress > 200000) {
            std::printf("no result for 200000 cycles, stopped at cycle %ld\n", cycle);
            ++errors;
            break;
        }
        if (results == long(stripe) * height && !tile.busy) {
            busy_seen_low = true;
            break;
        }
        if (!tile.busy && results < long(stripe) * height && cycle > 10) {
            std::printf("busy fell after %ld of %d results\n", results, stripe * height);
            ++errors;
            break;
        }

        tick();
        if (ref_fire)
            ++ref_index;
        if (cur_fire)
            cur_stream.pop_front();
        if (tmp_fire)
            tmp_stream.pop_front();
        if (crs_fire)
            crs_stream.pop_front();
    }

    const long pixels = long(stripe) * height;
    std::printf("level %d tile %d seed %d temporal %d stall %d%%: %ld cycles, %.2f cycles per pixel\n", level,
                tile_index, options.seed, options.temporal, options.stall_percent, cycle, double(cycle) / pixels);
    std::printf("results %ld of %ld, result mismatches %ld, traces %ld of %ld, trace mismatches %ld\n", results,
                pixels, errors, traces, 6 * pixels, trace_errors);
    const bool pass = busy_seen_low && errors == 0 && trace_errors == 0 && results == pixels && traces == 6 * pixels;
    std::printf("%s\n", pass ? "PASS" : "FAIL");
    tile.final();
    return pass ? 0 : 1;
}
