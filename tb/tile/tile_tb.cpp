#include <algorithm>
#include <array>
#include <atomic>
#include <chrono>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <memory>
#include <mutex>
#include <random>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

#include "Vtile_array.h"
#include "verilated.h"

#include "flowmodel.h"
#include "scene.h"

namespace {

constexpr int kTiles = 4;
constexpr int kSlots = 6;
constexpr int kRingRows = 55;          // band slice ring depth at level 0, taken as the minimum at every level
constexpr int kResultRows = 16;        // result row buffer per tile
constexpr uint64_t kIdleLimit = 200000;
constexpr uint64_t kBusyFallLimit = 5000;
constexpr uint64_t kQuietCycles = 3000;
constexpr int kUnlimited = 1 << 20;

// BIT ACCESS
inline uint64_t low_mask(int width) { return width >= 64 ? ~0ull : (1ull << width) - 1; }

inline uint64_t get_bits(uint64_t value, int lsb, int width) { return (value >> lsb) & low_mask(width); }

template <std::size_t N>
uint64_t get_bits(const VlWide<N>& value, int lsb, int width)
{
    uint64_t result = 0;
    for (int done = 0; done < width;) {
        const int position = lsb + done;
        const int take = std::min(32 - position % 32, width - done);
        result |= (uint64_t(value[position / 32]) >> (position % 32) & low_mask(take)) << done;
        done += take;
    }
    return result;
}

template <typename T>
void set_bits(T& target, int lsb, int width, uint64_t value)
{
    const uint64_t mask = low_mask(width) << lsb;
    target = T((uint64_t(target) & ~mask) | ((value << lsb) & mask));
}

template <std::size_t N>
void set_bits(VlWide<N>& target, int lsb, int width, uint64_t value)
{
    for (int done = 0; done < width;) {
        const int position = lsb + done;
        const int take = std::min(32 - position % 32, width - done);
        const uint32_t mask = uint32_t(low_mask(take) << (position % 32));
        const uint32_t bits = uint32_t((value >> done & low_mask(take)) << (position % 32));
        target[position / 32] = (target[position / 32] & ~mask) | bits;
        done += take;
    }
}

inline bool bit(uint64_t value, int index) { return (value >> index) & 1; }

std::string format(const char* pattern, ...)
{
    va_list args;
    va_start(args, pattern);
    va_list copy;
    va_copy(copy, args);
    std::string text(size_t(std::vsnprintf(nullptr, 0, pattern, copy)), '\0');
    va_end(copy);
    std::vsnprintf(text.data(), text.size() + 1, pattern, args);
    va_end(args);
    return text;
}

// VECTOR FIELDS
uint16_t pack_vec(const flow::Vec& d) { return uint16_t((d.u & 0x3f) | ((d.v & 0x1f) << 6)); }

flow::Vec unpack_vec(uint16_t packed) { return flow::stored_vector(packed & 0x7ff); }

std::string show_vec(uint16_t packed)
{
    const flow::Vec d = unpack_vec(packed);
    return format("(%d, %d)", d.u, d.v);
}

std::string show_entry(uint32_t entry)
{
    return format("vx %d vy %d conf %d", flow::entry_vx(entry), flow::entry_vy(entry), flow::entry_confidence(entry));
}

std::string show_stored(uint16_t stored)
{
    const flow::Vec d = flow::stored_vector(stored);
    return format("u %d v %d t %d", d.u, d.v, int(flow::stored_textured(stored)));
}

// SCENE AND MODEL RESULTS
struct Scene {
    std::array<flow::Pyramid, 3> frames;  // t = 0, 1, 2, frame 2 is the one searched
    std::array<flow::Census, flow::kLevels> current_census;
    std::array<flow::Census, flow::kLevels> reference_census;
    std::array<flow::LevelResult, flow::kLevels> previous;  // frame 1 against frame 0, the temporal seeds
    std::array<flow::LevelResult, flow::kLevels> with_temporal;
    std::array<flow::LevelResult, flow::kLevels> without_temporal;

    const flow::Image& current(int level) const { return frames[2][level]; }
    const flow::Image& reference(int level) const { return frames[1][level]; }
    const flow::LevelResult& searched(int level, bool temporal) const
    {
        return temporal ? with_temporal[level] : without_temporal[level];
    }
};

// Frames come from the built-in scene, or from the first three frames of a sequence file when one is named
Scene make_scene(uint32_t seed, const std::string& sequence_path)
{
    Scene scene;
    if (sequence_path.empty()) {
        std::vector<std::thread> renders;
        for (int t = 0; t < 3; ++t)
            renders.emplace_back(
                [&scene, t, seed] { scene.frames[t] = flow::build_pyramid(tiletb::make_frame(t, seed)); });
        for (std::thread& render : renders)
            render.join();
    } else {
        const flow::Sequence sequence = flow::read_sequence(sequence_path);
        if (sequence.width != flow::kWidth0 || sequence.height != flow::kHeight0 || sequence.frames.size() < 3)
            throw std::runtime_error(sequence_path + " must hold at least three frames of 1280 x 800");
        for (int t = 0; t < 3; ++t)
            scene.frames[t] = flow::build_pyramid(sequence.frames[t]);
    }
    for (int level = 0; level < flow::kLevels; ++level) {
        scene.current_census[level] = flow::census(scene.current(level));
        scene.reference_census[level] = flow::census(scene.reference(level));
    }

    const flow::Config config;
    for (int level = flow::kLevels - 1; level >= 0; --level) {
        const bool top = level + 1 == flow::kLevels;
        scene.previous[level] = flow::search_level(level, scene.frames[1][level], scene.frames[0][level], nullptr,
                                                   top ? nullptr : &scene.previous[level + 1], config);
        scene.with_temporal[level] =
            flow::search_level(level, scene.current(level), scene.reference(level), &scene.previous[level],
                               top ? nullptr : &scene.with_temporal[level + 1], config);
        scene.without_temporal[level] =
            flow::search_level(level, scene.current(level), scene.reference(level), nullptr,
                               top ? nullptr : &scene.without_temporal[level + 1], config);
    }
    return scene;
}

struct PixelExpect {
    std::array<uint8_t, flow::kCandidates> costs{};
    std::array<uint16_t, flow::kCandidates> candidates{};
    std::array<uint8_t, 9> fit{};
    std::array<uint16_t, kSlots> centers{};
    uint32_t entry = 0;
    uint16_t stored = 0;
    uint8_t winner = 0;
};

struct PassExpect {
    int level = 0;
    int width = 0;
    int height = 0;
    int stripe = 0;
    int range_y = 0;
    int limit = 0;  // rows under test
    flow::LevelResult result;
    std::vector<PixelExpect> pixels;  // limit x width

    const PixelExpect& at(int x, int y) const { return pixels[size_t(y) * width + x]; }
    uint16_t winner(int x, int y) const { return result.stored_at(x, y) & 0x7ff; }
};

void add_traces(PassExpect& expect, const std::vector<flow::PixelTrace>& traces, const flow::Census& current,
                const flow::Census& reference)
{
    for (const flow::PixelTrace& trace : traces) {
        PixelExpect& pixel = expect.pixels[size_t(trace.y) * expect.width + trace.x];
        for (int n = 0; n < flow::kCandidates; ++n) {
            pixel.costs[n] = uint8_t(trace.costs[n]);
            pixel.candidates[n] = pack_vec(trace.candidates[n]);
        }
        for (int group = 0; group < flow::kGroups; ++group)
            pixel.centers[group] = pack_vec(trace.seeds[group]);
        pixel.centers[5] = pack_vec(trace.w);
        pixel.entry = trace.entry;
        pixel.stored = expect.result.stored_at(trace.x, trace.y);
        pixel.winner = uint8_t(trace.winner);

        // The fit window holds all nine clamped neighbours, of which the model reports the existing four and c0.
        const flow::Bounds b = flow::bounds(expect.level, expect.width, expect.height, trace.x, trace.y);
        for (int m = 0; m < 9; ++m) {
            const flow::Vec d = flow::clamp({trace.w.u + m % 3 - 1, trace.w.v + m / 3 - 1}, b);
            pixel.fit[m] = uint8_t(flow::cost(current, reference, trace.x, trace.y, d));
        }
        const std::array<std::pair<int, int>, 5> fit_costs = {
            {{4, trace.c0}, {3, trace.cl}, {5, trace.cr}, {1, trace.cu}, {7, trace.cd}}};
        for (const auto& [m, value] : fit_costs) {
            if (value >= 0 && pixel.fit[m] != value)
                throw std::runtime_error(
                    format("fit window at (%d, %d) disagrees with the model trace", trace.x, trace.y));
        }
    }
}

PassExpect expect_pass(const Scene& scene, int level, int limit, bool temporal, int threshold)
{
    PassExpect expect;
    expect.level = level;
    expect.width = flow::kWidth0 >> level;
    expect.height = flow::kHeight0 >> level;
    expect.stripe = expect.width / kTiles;
    expect.range_y = flow::range_y(level);
    expect.limit = limit;
    expect.pixels.resize(size_t(limit) * expect.width);

    flow::Config config;
    config.texture_threshold = threshold;
    config.temporal_enable = temporal;
    const flow::LevelResult* temporal_seeds = temporal ? &scene.previous[level] : nullptr;
    const flow::LevelResult* coarse_seeds = level + 1 < flow::kLevels ? &scene.searched(level + 1, temporal) : nullptr;

    // Traces are taken in bands of rows to bound the memory of a full level-0 pass
    constexpr int kTraceRows = 200;
    for (int first = 0; first < limit; first += kTraceRows) {
        const int last = std::min(limit, first + kTraceRows) - 1;
        std::vector<flow::PixelTrace> traces;
        expect.result = flow::search_level(level, scene.current(level), scene.reference(level), temporal_seeds,
                                           coarse_seeds, config, {first, last}, &traces);
        if (traces.size() != size_t(last - first + 1) * expect.width)
            throw std::runtime_error("model trace has an unexpected number of pixels");
        add_traces(expect, traces, scene.current_census[level], scene.reference_census[level]);
    }
    return expect;
}

// TEST SPECIFICATION
enum class Mode { Alone, Single, Chain };
enum class Feed { Smooth, Random, Tight };

struct TestSpec {
    std::string name;
    std::vector<int> levels;  // passes in order
    int rows = 0;             // rows under test in the last pass, 0 for the whole level
    Mode mode = Mode::Chain;
    int alone_tile = 0;
    bool temporal = true;
    Feed feed = Feed::Smooth;
    int threshold = flow::kDefaultTextureThreshold;
};

// levels/rows/mode/temporal/feed[/tN], for example 210/48/chain/on/random
TestSpec parse_spec(const std::string& text)
{
    std::vector<std::string> fields;
    std::stringstream stream(text);
    for (std::string field; std::getline(stream, field, '/');)
        fields.push_back(field);
    if (fields.size() < 5 || fields.size() > 6)
        throw std::invalid_argument("test '" + text + "' needs levels/rows/mode/temporal/feed[/tN]");

    TestSpec spec;
    spec.name = text;
    for (char c : fields[0]) {
        if (c < '0' || c > '2')
            throw std::invalid_argument("test '" + text + "': bad level list");
        spec.levels.push_back(c - '0');
    }
    if (spec.levels.empty())
        throw std::invalid_argument("test '" + text + "': no level");
    spec.rows = fields[1] == "full" ? 0 : std::stoi(fields[1]);
    if (spec.rows < 0)
        throw std::invalid_argument("test '" + text + "': bad row count");
    if (fields[2] == "chain")
        spec.mode = Mode::Chain;
    else if (fields[2] == "single")
        spec.mode = Mode::Single;
    else if (fields[2].size() == 6 && fields[2].compare(0, 5, "alone") == 0 && fields[2][5] >= '0' &&
             fields[2][5] <= '3') {
        spec.mode = Mode::Alone;
        spec.alone_tile = fields[2][5] - '0';
    } else
        throw std::invalid_argument("test '" + text + "': mode must be chain, single or aloneK");
    if (fields[3] != "on" && fields[3] != "off")
        throw std::invalid_argument("test '" + text + "': temporal must be on or off");
    spec.temporal = fields[3] == "on";
    if (fields[4] == "smooth")
        spec.feed = Feed::Smooth;
    else if (fields[4] == "random")
        spec.feed = Feed::Random;
    else if (fields[4] == "tight")
        spec.feed = Feed::Tight;
    else
        throw std::invalid_argument("test '" + text + "': feed must be smooth, random or tight");
    if (fields.size() == 6) {
        if (fields[5].size() < 2 || fields[5][0] != 't')
            throw std::invalid_argument("test '" + text + "': threshold field is tN");
        spec.threshold = std::stoi(fields[5].substr(1));
        if (spec.threshold < 0 || spec.threshold > 8191)
            throw std::invalid_argument("test '" + text + "': threshold out of 13 bits");
    }
    return spec;
}

// REPORT
struct Detail {
    std::array<int, 4> order;  // pass, row, column, slot
    std::string text;
};

struct Report {
    static constexpr size_t kKept = 4000;

    std::string name;
    size_t max_details = 10;
    int pass = 0;
    std::map<std::string, uint64_t> counts;
    std::vector<Detail> details;
    std::vector<std::string> notes;
    uint64_t pixels = 0;
    uint64_t cycles = 0;
    double model_seconds = 0;
    double sim_seconds = 0;

    // Positional mismatches are printed in raster order, so that a wrong winner shows before the seeds it spoils.
    void error(const std::string& kind, const std::string& text, int row = -1, int column = -1, int slot = -1)
    {
        ++counts[kind];
        if (details.size() < kKept)
            details.push_back({{pass, row, column, slot}, kind + ": " + text});
    }

    std::vector<std::string> first_details() const
    {
        std::vector<Detail> sorted = details;
        std::stable_sort(sorted.begin(), sorted.end(),
                         [](const Detail& a, const Detail& b) { return a.order < b.order; });
        std::vector<std::string> lines;
        for (size_t i = 0; i < sorted.size() && i < max_details; ++i)
            lines.push_back(sorted[i].text);
        return lines;
    }

    uint64_t total() const
    {
        uint64_t sum = 0;
        for (const auto& [kind, count] : counts)
            sum += count;
        return sum;
    }

    bool passed() const { return counts.empty() && pixels > 0; }
};

// STREAM SOURCE
struct Stream {
    int rows = 0;
    int per_row = 0;
    int row = 0;
    int index = 0;
    int gap = 0;
    bool presenting = false;

    void reset(int row_count, int transfers_per_row)
    {
        rows = row_count;
        per_row = transfers_per_row;
        row = index = gap = 0;
        presenting = false;
    }

    bool done() const { return row >= rows; }

    // Valid is never withdrawn once raised, so a tight row limit only holds back the next word.
    void drive(int row_limit)
    {
        if (presenting || done() || row > row_limit)
            return;
        if (gap > 0)
            --gap;
        else
            presenting = true;
    }

    bool advance()
    {
        presenting = false;
        if (++index == per_row) {
            index = 0;
            ++row;
            return true;
        }
        return false;
    }
};

struct TileState {
    bool active = false;
    Stream cur, tmp, crs;
    int cur_first_word = 0;

    std::vector<uint8_t> seen;       // per pixel, bits 0..5 trace slots, bit 6 result
    std::vector<int> row_outputs;
    std::vector<uint8_t> left_seen;
    int done_rows = 0;
    int left_rows = 0;

    int consumed = 0;
    int consume_wait = 0;
    int depth = kResultRows;
    int credit = 0;

    int next_left = 0;
    int left_gap = 0;
    int lead = 0;

    uint64_t ref_low_cycles = 0;
    bool ref_reported = false;
};

// BENCH
class Bench {
public:
    Bench(const Scene& scene, const TestSpec& spec, uint64_t seed, Report& report)
        : scene_(scene), spec_(spec), random_(seed), report_(report)
    {
        context_ = std::make_unique<VerilatedContext>();
        context_->fatalOnError(false);
        context_->randReset(2);
        context_->randSeed(int(seed & 0x7fffffff));
        top_ = std::make_unique<Vtile_array>(context_.get(), "top");
    }

    void run()
    {
        reset();
        if (failed_)
            return;
        group_rows_ = top_->group_rows;
        if (group_rows_ < 1 || group_rows_ > 4) {
            report_.error("config", format("tile parameter R = %d is outside 1..4", group_rows_));
            return;
        }
        report_.notes.push_back(format("R = %d", group_rows_));
        for (size_t pass = 0; pass < spec_.levels.size() && !failed_; ++pass) {
            report_.pass = int(pass);
            run_pass(spec_.levels[pass], pass + 1 == spec_.levels.size() ? spec_.rows : 0);
        }
        report_.notes.push_back(format("ready low on ref %llu, cur %llu, tmp %llu, crs %llu cycles",
                                       (unsigned long long)held_[0], (unsigned long long)held_[1],
                                       (unsigned long long)held_[2], (unsigned long long)held_[3]));
        top_->final();
    }

private:
    const Scene& scene_;
    const TestSpec& spec_;
    std::mt19937_64 random_;
    Report& report_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtile_array> top_;

    int group_rows_ = 0;
    uint64_t cycle_ = 0;
    bool failed_ = false;  // the run cannot go on

    const PassExpect* expect_ = nullptr;
    std::array<TileState, kTiles> tiles_;
    Stream ref_;
    bool full_pass_ = true;
    uint64_t last_output_ = 0;
    uint8_t taken_cur_ = 0;
    uint8_t taken_tmp_ = 0;
    uint8_t taken_crs_ = 0;
    std::array<uint64_t, 4> held_{};  // cycles with valid high and ready low: ref, cur, tmp, crs

    // RANDOM DRAWS
    int uniform(int low, int high) { return std::uniform_int_distribution<int>(low, high)(random_); }
    bool chance(double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(random_) < p; }

    int draw_gap(bool row_start)
    {
        if (spec_.feed != Feed::Random)
            return 0;
        if (row_start && chance(0.1))
            return uniform(200, 2500);
        return chance(0.15) ? uniform(1, 6) : 0;
    }

    bool use_tile(int k) const { return spec_.mode != Mode::Alone || spec_.alone_tile == k; }

    // CLOCK
    void tick()
    {
        top_->core_clk = 1;
        top_->eval();
        ++cycle_;
        if (context_->gotError() || context_->gotFinish()) {
            report_.error("rtl", format("the design stopped the simulation at cycle %llu (message above)%s%s",
                                        (unsigned long long)cycle_, expect_ ? ", " : "",
                                        expect_ ? progress().c_str() : ""));
            failed_ = true;
        }
    }

    void settle()
    {
        top_->core_clk = 0;
        top_->eval();
    }

    void reset()
    {
        top_->core_rst = 1;
        top_->start = 0;
        top_->ref_valid = 0;
        top_->cur_valid = 0;
        top_->tmp_valid = 0;
        top_->crs_valid = 0;
        top_->seed_valid = 0;
        top_->chain = spec_.mode == Mode::Chain;
        top_->row_credit = 0;
        top_->level = 0;
        top_->temporal_use = 0;
        top_->texture_threshold = 0;
        for (int i = 0; i < 16 && !failed_; ++i) {
            settle();
            tick();
        }
        top_->core_rst = 0;
        for (int i = 0; i < 8 && !failed_; ++i) {
            settle();
            tick();
        }
    }

    // PASS
    void run_pass(int level, int rows)
    {
        const int height = flow::kHeight0 >> level;
        const int limit = rows == 0 ? height : std::min(height, (rows + group_rows_ - 1) / group_rows_ * group_rows_);
        full_pass_ = limit == height;

        const auto model_start = std::chrono::steady_clock::now();
        const PassExpect expect = expect_pass(scene_, level, limit, spec_.temporal, spec_.threshold);
        expect_ = &expect;
        report_.model_seconds +=
            std::chrono::duration<double>(std::chrono::steady_clock::now() - model_start).count();

        const auto sim_start = std::chrono::steady_clock::now();
        const uint64_t first_cycle = cycle_;
        setup_pass(expect);
        simulate_pass(expect);
        report_.sim_seconds += std::chrono::duration<double>(std::chrono::steady_clock::now() - sim_start).count();
        report_.cycles += cycle_ - first_cycle;
        expect_ = nullptr;
    }

    void setup_pass(const PassExpect& expect)
    {
        const int stripe = expect.stripe;
        ref_.reset(expect.height, (expect.width + 2) / 3);
        ref_.gap = draw_gap(true);
        for (int k = 0; k < kTiles; ++k) {
            TileState& tile = tiles_[k];
            tile = TileState{};
            tile.active = use_tile(k);
            if (!tile.active)
                continue;
            const int first_column = std::max(0, k * stripe - 4);
            const int last_column = std::min(expect.width - 1, k * stripe + stripe + 3);
            tile.cur_first_word = first_column / 4;
            tile.cur.reset(expect.height, last_column / 4 - first_column / 4 + 1);
            tile.tmp.reset(spec_.temporal ? expect.height : 0, stripe);
            tile.crs.reset(expect.level + 1 < flow::kLevels ? expect.height / 2 : 0, stripe / 2);
            tile.cur.gap = draw_gap(true);
            tile.tmp.gap = draw_gap(true);
            tile.crs.gap = draw_gap(true);

            tile.seen.assign(size_t(expect.limit) * stripe, 0);
            tile.row_outputs.assign(expect.limit, 0);
            tile.left_seen.assign(expect.limit, 0);
            tile.depth = spec_.feed == Feed::Random ? uniform(group_rows_, kResultRows) : kResultRows;
            tile.lead = spec_.feed == Feed::Random ? uniform(group_rows_, kResultRows) : group_rows_;
            tile.next_left = k == 0 ? expect.limit : 0;
            update_credit(k);
        }
    }

    // First row of the oldest row group with outputs missing
    int group_start(int k) const { return tiles_[k].done_rows / group_rows_ * group_rows_; }

    void update_credit(int k)
    {
        TileState& tile = tiles_[k];
        int credit;
        if (spec_.feed == Feed::Tight)
            credit = group_start(k) + group_rows_;
        else
            credit = tile.consumed + tile.depth;
        if (!full_pass_)
            credit = std::min(credit, expect_->limit);
        tile.credit = std::min(std::max(credit, tile.credit), 1023);
    }

    // Rows that the documented start rule needs for the oldest open group, used by the tight feed
    struct RowLimits {
        int ref, cur, tmp, crs;
    };

    RowLimits needed_rows(int k) const
    {
        const int last = group_start(k) + group_rows_ - 1;
        return {last + expect_->range_y + 2, last + 3, last, last >> 1};
    }

    void simulate_pass(const PassExpect& expect)
    {
        const int stripe = expect.stripe;
        const uint64_t pixels_per_tile = uint64_t(expect.limit) * stripe;
        const uint64_t budget = 20 * pixels_per_tile * kSlots + 500000;
        const uint64_t pass_start = cycle_;

        // PASS INPUTS AND START
        top_->level = uint8_t(expect.level);
        top_->temporal_use = spec_.temporal;
        top_->texture_threshold = uint16_t(spec_.threshold);
        uint8_t start_mask = 0;
        for (int k = 0; k < kTiles; ++k) {
            if (tiles_[k].active)
                start_mask |= uint8_t(1 << k);
        }
        top_->ref_valid = 0;
        top_->cur_valid = 0;
        top_->tmp_valid = 0;
        top_->crs_valid = 0;
        top_->seed_valid = 0;
        for (int k = 0; k < kTiles; ++k)
            set_bits(top_->row_credit, 10 * k, 10, tiles_[k].credit);
        settle();
        for (int k = 0; k < kTiles; ++k) {
            if (bit(top_->busy, k))
                report_.error("busy", format("tile %d busy before start", k));
        }
        top_->start = start_mask;
        tick();
        top_->start = 0;
        last_output_ = cycle_;

        bool complete = false;
        uint64_t complete_cycle = 0;
        while (!failed_) {
            drive_inputs();
            settle();
            sample_outputs();
            const bool ref_taken = sample_ref_ready();
            tick();
            advance_streams(ref_taken);
            for (int k = 0; k < kTiles; ++k) {
                if (tiles_[k].active)
                    update_tile(k);
            }

            // END OF PASS
            if (!complete && pass_outputs_complete()) {
                complete = true;
                complete_cycle = cycle_;
            }
            if (complete) {
                if (full_pass_) {
                    bool all_low = true;
                    for (int k = 0; k < kTiles; ++k)
                        all_low = all_low && !bit(top_->busy, k);
                    if (all_low && cycle_ - complete_cycle > 16)
                        break;
                    if (cycle_ - complete_cycle > kBusyFallLimit) {
                        report_.error("busy", format("busy still high %llu cycles after the last output of level %d",
                                                     (unsigned long long)kBusyFallLimit, expect.level));
                        failed_ = true;
                    }
                } else if (cycle_ - complete_cycle > kQuietCycles)
                    break;
                continue;
            }

            // TIMEOUTS
            if (cycle_ - last_output_ > kIdleLimit) {
                report_.error("timeout", format("no output for %llu cycles at level %d, %s",
                                                (unsigned long long)kIdleLimit, expect.level, progress().c_str()));
                failed_ = true;
            } else if (cycle_ - pass_start > budget) {
                report_.error("timeout", format("level %d pass exceeded %llu cycles, %s", expect.level,
                                                (unsigned long long)budget, progress().c_str()));
                failed_ = true;
            }
        }

        if (complete)
            report_.pixels += pixels_per_tile * count_active();
        else
            report_missing(expect);
    }

    int count_active() const
    {
        int count = 0;
        for (const TileState& tile : tiles_)
            count += tile.active;
        return count;
    }

    bool pass_outputs_complete() const
    {
        for (int k = 0; k < kTiles; ++k) {
            const TileState& tile = tiles_[k];
            if (tile.active && (tile.done_rows < expect_->limit || tile.left_rows < expect_->limit))
                return false;
        }
        return true;
    }

    std::string progress() const
    {
        std::string text = format("ref row %d word %d", ref_.row, ref_.index);
        for (int k = 0; k < kTiles; ++k) {
            const TileState& tile = tiles_[k];
            if (!tile.active)
                continue;
            text += format("; tile %d rows done %d/%d, left_out rows %d, credit %d, cur row %d, tmp row %d, "
                           "crs row %d, left_in sent %d, busy %d",
                           k, tile.done_rows, expect_->limit, tile.left_rows, tile.credit, tile.cur.row, tile.tmp.row,
                           tile.crs.row, tile.next_left, int(bit(top_->busy, k)));
        }
        return text;
    }

    void report_missing(const PassExpect& expect)
    {
        for (int k = 0; k < kTiles; ++k) {
            const TileState& tile = tiles_[k];
            if (!tile.active)
                continue;
            uint64_t missing = 0;
            for (size_t i = 0; i < tile.seen.size(); ++i)
                missing += kSlots + 1 - __builtin_popcount(tile.seen[i]);
            for (uint8_t seen : tile.left_seen)
                missing += !seen;
            if (missing > 0)
                report_.error("missing", format("tile %d level %d: %llu outputs never arrived (first open row %d)", k,
                                                expect.level, (unsigned long long)missing, tile.done_rows));
        }
    }

    // INPUTS
    void drive_inputs()
    {
        const PassExpect& expect = *expect_;
        const int level = expect.level;
        const int width = expect.width;
        const int stripe = expect.stripe;
        const bool tight = spec_.feed == Feed::Tight;

        // Reference broadcast
        int ref_limit = kUnlimited;
        if (tight) {
            for (int k = 0; k < kTiles; ++k) {
                if (tiles_[k].active)
                    ref_limit = std::min(ref_limit, needed_rows(k).ref);
            }
        }
        ref_.drive(ref_limit);
        top_->ref_valid = 0;
        if (ref_.presenting) {
            for (int k = 0; k < kTiles; ++k) {
                if (tiles_[k].active)
                    top_->ref_valid |= uint8_t(1 << k);
            }
            top_->ref_row = uint16_t(ref_.row);
            top_->ref_word = uint16_t(ref_.index);
            const uint32_t* row = &scene_.reference_census[level].descriptors[size_t(ref_.row) * width];
            for (int j = 0; j < 3; ++j)
                set_bits(top_->ref_data, 24 * j, 24, row[std::min(3 * ref_.index + j, width - 1)]);
        }

        // Per-tile streams
        top_->cur_valid = 0;
        top_->tmp_valid = 0;
        top_->crs_valid = 0;
        top_->seed_valid = 0;
        for (int k = 0; k < kTiles; ++k) {
            TileState& tile = tiles_[k];
            if (!tile.active)
                continue;
            const RowLimits open = {kUnlimited, kUnlimited, kUnlimited, kUnlimited};
            const RowLimits limits = tight ? needed_rows(k) : open;

            tile.cur.drive(limits.cur);
            if (tile.cur.presenting) {
                top_->cur_valid |= uint8_t(1 << k);
                const int word = tile.cur_first_word + tile.cur.index;
                set_bits(top_->cur_row, 10 * k, 10, tile.cur.row);
                set_bits(top_->cur_word, 9 * k, 9, word);
                const uint8_t* row = &scene_.current(level).pixels[size_t(tile.cur.row) * width];
                for (int j = 0; j < 4; ++j)
                    set_bits(top_->cur_data, 32 * k + 8 * j, 8, row[4 * word + j]);
            }

            tile.tmp.drive(limits.tmp);
            if (tile.tmp.presenting) {
                top_->tmp_valid |= uint8_t(1 << k);
                set_bits(top_->tmp_data, 12 * k, 12,
                         scene_.previous[level].stored_at(k * stripe + tile.tmp.index, tile.tmp.row));
            }

            tile.crs.drive(limits.crs);
            if (tile.crs.presenting) {
                top_->crs_valid |= uint8_t(1 << k);
                const flow::LevelResult& coarse = scene_.searched(level + 1, spec_.temporal);
                set_bits(top_->crs_data, 12 * k, 12, coarse.stored_at(k * stripe / 2 + tile.crs.index, tile.crs.row));
            }

            // Left seed of an emulated neighbour, which runs up to lead rows ahead of this tile
            if (spec_.mode != Mode::Chain && tile.next_left < expect.limit) {
                const int allowed = tight ? limits.tmp : tile.done_rows + tile.lead - 1;
                if (tile.left_gap > 0)
                    --tile.left_gap;
                else if (tile.next_left <= allowed) {
                    top_->seed_valid |= uint8_t(1 << k);
                    set_bits(top_->seed_row, 10 * k, 10, tile.next_left);
                    set_bits(top_->seed_vec, 11 * k, 11, expect.winner(k * stripe - 1, tile.next_left));
                    ++tile.next_left;
                    tile.left_gap = spec_.feed == Feed::Random && chance(0.3) ? uniform(1, 200) : 0;
                }
            }

            set_bits(top_->row_credit, 10 * k, 10, tile.credit);
        }
    }

    // The broadcast word moves on only when every active tile is ready, so a ready tile can see a word twice.
    bool sample_ref_ready()
    {
        if (!ref_.presenting)
            return false;
        check_ref_ready();
        for (int k = 0; k < kTiles; ++k) {
            if (tiles_[k].active && !bit(top_->ref_ready, k)) {
                ++held_[0];
                return false;
            }
        }
        return true;
    }

    // ref_ready may be low only while the ring slot of ref_row holds a row that an open group can still use.
    // The check allows one extra row group, for a tile that releases rows when it starts a group, and eight
    // pixel periods for the release to reach ref_ready.
    void check_ref_ready()
    {
        const uint64_t grace = 8 * uint64_t(kSlots) * group_rows_ + 64;
        for (int k = 0; k < kTiles; ++k) {
            TileState& tile = tiles_[k];
            if (!tile.active)
                continue;
            const int oldest_needed = group_start(k) - group_rows_ - expect_->range_y - 2;
            const bool free_slot = ref_.row - kRingRows < oldest_needed;
            if (bit(top_->ref_ready, k) || !free_slot) {
                tile.ref_low_cycles = 0;
                continue;
            }
            if (++tile.ref_low_cycles > grace && !tile.ref_reported) {
                tile.ref_reported = true;
                report_.error("ready", format("tile %d holds ref_ready low for row %d for %llu cycles while its oldest "
                                              "open group starts at row %d (ring of %d rows)",
                                              k, ref_.row, (unsigned long long)grace, group_start(k), kRingRows));
            }
        }
    }

    void advance_streams(bool ref_taken)
    {
        if (ref_taken) {
            const bool row_start = ref_.advance();
            ref_.gap = draw_gap(row_start);
        }
        for (int k = 0; k < kTiles; ++k) {
            TileState& tile = tiles_[k];
            if (!tile.active)
                continue;
            if (tile.cur.presenting && bit(taken_cur_, k))
                tile.cur.gap = draw_gap(tile.cur.advance());
            if (tile.tmp.presenting && bit(taken_tmp_, k))
                tile.tmp.gap = draw_gap(tile.tmp.advance());
            if (tile.crs.presenting && bit(taken_crs_, k))
                tile.crs.gap = draw_gap(tile.crs.advance());
        }
    }

    // OUTPUTS
    void sample_outputs()
    {
        taken_cur_ = top_->cur_valid & top_->cur_ready;
        taken_tmp_ = top_->tmp_valid & top_->tmp_ready;
        taken_crs_ = top_->crs_valid & top_->crs_ready;
        held_[1] += __builtin_popcount(top_->cur_valid & ~top_->cur_ready & 0xf);
        held_[2] += __builtin_popcount(top_->tmp_valid & ~top_->tmp_ready & 0xf);
        held_[3] += __builtin_popcount(top_->crs_valid & ~top_->crs_ready & 0xf);

        const uint8_t busy = top_->busy;
        for (int k = 0; k < kTiles; ++k) {
            const bool res = bit(top_->res_valid, k);
            const bool trace = bit(top_->trace_valid, k);
            const bool left = bit(top_->left_out_valid, k);
            if (!res && !trace && !left)
                continue;
            last_output_ = cycle_;
            if (!tiles_[k].active) {
                report_.error("unexpected", format("output from tile %d, which was not started", k));
                continue;
            }
            if (!bit(busy, k))
                report_.error("busy", format("tile %d output at cycle %llu while busy is low", k,
                                             (unsigned long long)cycle_));
            if (res)
                check_result(k);
            if (trace)
                check_trace(k);
            if (left)
                check_left_out(k);
        }
    }

    // Pixel index within the stripe, or -1 outside the stripe or the rows under test
    int locate(int k, const char* port, int row, int col)
    {
        const TileState& tile = tiles_[k];
        if (col >= expect_->stripe) {
            report_.error("range", format("tile %d %s column %d outside the stripe", k, port, col));
            return -1;
        }
        if (row >= tile.credit)
            report_.error("credit", format("tile %d %s row %d at or above row_credit %d", k, port, row, tile.credit));
        else {
            const int group_end = std::min(row / group_rows_ * group_rows_ + group_rows_ - 1, expect_->height - 1);
            if (group_end >= tile.credit)
                report_.error("credit", format("tile %d %s row %d belongs to a group ending at row %d, row_credit %d",
                                               k, port, row, group_end, tile.credit));
        }
        if (row >= expect_->limit) {
            report_.error("range", format("tile %d %s row %d beyond the rows under test", k, port, row));
            return -1;
        }
        return row * expect_->stripe + col;
    }

    std::string where(int k, int row, int col) const
    {
        return format("tile %d level %d row %d col %d (x %d)", k, expect_->level, row, col, k * expect_->stripe + col);
    }

    void check_result(int k)
    {
        TileState& tile = tiles_[k];
        const int row = int(get_bits(top_->res_row, 10 * k, 10));
        const int col = int(get_bits(top_->res_col, 9 * k, 9));
        const int index = locate(k, "res", row, col);
        if (index < 0)
            return;
        const int x = k * expect_->stripe + col;
        if (tile.seen[index] & 0x40) {
            report_.error("duplicate", where(k, row, col) + " result repeated", row, x, kSlots);
            return;
        }
        tile.seen[index] |= 0x40;
        ++tile.row_outputs[row];

        const PixelExpect& pixel = expect_->at(x, row);
        const uint32_t entry = uint32_t(get_bits(top_->res_entry, 18 * k, 18));
        const uint16_t stored = uint16_t(get_bits(top_->res_stored, 12 * k, 12));
        if (entry != pixel.entry)
            report_.error("entry", format("%s res_entry expected %s (winner candidate %d), got %s",
                                          where(k, row, col).c_str(), show_entry(pixel.entry).c_str(), pixel.winner,
                                          show_entry(entry).c_str()),
                          row, x, kSlots);
        if (stored != pixel.stored)
            report_.error("stored", format("%s res_stored expected %s, got %s", where(k, row, col).c_str(),
                                           show_stored(pixel.stored).c_str(), show_stored(stored).c_str()),
                          row, x, kSlots);
    }

    void check_trace(int k)
    {
        TileState& tile = tiles_[k];
        const int row = int(get_bits(top_->trace_row, 10 * k, 10));
        const int col = int(get_bits(top_->trace_col, 9 * k, 9));
        const int slot = int(get_bits(top_->trace_slot, 3 * k, 3));
        if (slot >= kSlots) {
            report_.error("range", format("%s trace_slot %d", where(k, row, col).c_str(), slot));
            return;
        }
        const int index = locate(k, "trace", row, col);
        if (index < 0)
            return;
        const int x = k * expect_->stripe + col;
        if (tile.seen[index] & (1 << slot)) {
            report_.error("duplicate", format("%s slot %d trace repeated", where(k, row, col).c_str(), slot), row, x,
                          slot);
            return;
        }
        tile.seen[index] |= uint8_t(1 << slot);
        ++tile.row_outputs[row];

        const PixelExpect& pixel = expect_->at(x, row);
        const uint16_t center = uint16_t(get_bits(top_->trace_center, 11 * k, 11));
        if (center != pixel.centers[slot])
            report_.error("center", format("%s slot %d trace_center expected %s, got %s", where(k, row, col).c_str(),
                                           slot, show_vec(pixel.centers[slot]).c_str(), show_vec(center).c_str()),
                          row, x, slot);
        for (int m = 0; m < 9; ++m) {
            const int got = int(get_bits(top_->trace_costs, 72 * k + 8 * m, 8));
            if (slot < 5) {
                const int n = 9 * slot + m;
                if (got != pixel.costs[n])
                    report_.error("cost", format("%s slot %d candidate %d %s expected %d, got %d",
                                                 where(k, row, col).c_str(), slot, n,
                                                 show_vec(pixel.candidates[n]).c_str(), pixel.costs[n], got),
                                  row, x, slot);
            } else if (got != pixel.fit[m]) {
                static const char* const names[9] = {"(-1,-1)", "cu", "(+1,-1)", "cl", "c0", "cr", "(-1,+1)", "cd",
                                                     "(+1,+1)"};
                report_.error("fit", format("%s fit entry %d %s expected %d, got %d", where(k, row, col).c_str(), m,
                                            names[m], pixel.fit[m], got),
                              row, x, slot);
            }
        }
    }

    void check_left_out(int k)
    {
        TileState& tile = tiles_[k];
        const int row = int(get_bits(top_->left_out_row, 10 * k, 10));
        const uint16_t vec = uint16_t(get_bits(top_->left_out_vec, 11 * k, 11));
        if (row >= expect_->limit) {
            report_.error("range", format("tile %d left_out row %d beyond the rows under test", k, row));
            return;
        }
        if (tile.left_seen[row]) {
            report_.error("duplicate", format("tile %d left_out row %d repeated", k, row));
            return;
        }
        tile.left_seen[row] = 1;
        const uint16_t expected = expect_->winner(k * expect_->stripe + expect_->stripe - 1, row);
        if (vec != expected)
            report_.error("left_out",
                          format("tile %d level %d row %d left_out_vec expected %s, got %s", k, expect_->level, row,
                                 show_vec(expected).c_str(), show_vec(vec).c_str()),
                          row, k * expect_->stripe + expect_->stripe - 1, kSlots + 1);
    }

    // ROW COMPLETION, CREDIT AND BUSY
    void update_tile(int k)
    {
        TileState& tile = tiles_[k];
        const int complete = (kSlots + 1) * expect_->stripe;
        while (tile.done_rows < expect_->limit && tile.row_outputs[tile.done_rows] == complete)
            ++tile.done_rows;
        while (tile.left_rows < expect_->limit && tile.left_seen[tile.left_rows])
            ++tile.left_rows;

        // Result rows are read out in order, with random delays under the random feed
        if (tile.consumed < tile.done_rows) {
            if (tile.consume_wait > 0)
                --tile.consume_wait;
            else {
                ++tile.consumed;
                tile.consume_wait = spec_.feed == Feed::Random && chance(0.3) ? uniform(0, 1500) : 0;
            }
        }
        update_credit(k);

        const bool finished = tile.done_rows == expect_->limit && tile.left_rows == expect_->limit;
        if (!finished && !bit(top_->busy, k)) {
            report_.error("busy", format("tile %d busy low at cycle %llu with rows %d..%d of level %d open", k,
                                         (unsigned long long)cycle_, tile.done_rows, expect_->limit - 1,
                                         expect_->level));
            failed_ = true;
        }
    }
};

// SUITES
const std::map<std::string, std::vector<std::string>> kSuites = {
    {"ci",
     {
         "0/full/chain/on/random",
         "0/full/chain/off/smooth",
         "210/16/chain/on/smooth",
         "1/full/chain/off/random/t300",
         "2/full/chain/on/random",
         "2/full/single/off/smooth/t90",
         "2/full/alone3/on/tight",
         "1/96/single/on/tight",
         "0/96/single/off/smooth",
         "0/64/alone1/on/random/t120",
         "0/64/chain/off/tight",
     }},
    {"full",
     {
         "0/full/chain/on/random",
         "0/full/chain/off/smooth",
         "0/full/single/on/tight/t120",
         "0/full/alone2/off/random",
         "210/full/chain/on/random",
         "210/full/chain/off/smooth",
         "1/full/chain/on/random/t300",
         "1/full/single/off/tight",
         "1/full/alone0/on/smooth",
         "2/full/chain/off/random",
         "2/full/single/on/smooth/t90",
         "2/full/alone3/off/tight",
     }},
    {"quick",
     {
         "2/16/chain/on/smooth",
         "0/8/single/off/smooth",
     }},
};

// FNV-1a, so that a test draws the same stalls with every compiler
uint64_t name_hash(const std::string& text)
{
    uint64_t hash = 0xcbf29ce484222325ull;
    for (unsigned char c : text)
        hash = (hash ^ c) * 0x100000001b3ull;
    return hash;
}

void usage()
{
    std::fprintf(stderr,
                 "usage: tile_tb [--suite NAME] [--test SPEC]... [--jobs N] [--seed N] [--sequence FILE]\n"
                 "               [--details N] [--list]\n"
                 "  SPEC is levels/rows/mode/temporal/feed[/tN], for example 210/48/chain/on/random\n"
                 "  levels: passes in order (2, 1, 0), rows: rows under test in the last pass or full\n"
                 "  mode: chain, single or aloneK, temporal: on or off, feed: smooth, random or tight\n");
}

}  // namespace

int main(int argc, char** argv)
{
    std::vector<std::string> specs;
    std::string suite;
    int jobs = 0;
    uint32_t seed = 1;
    std::string sequence_path;
    size_t details = 10;
    bool list = false;
    try {
        for (int i = 1; i < argc; ++i) {
            const std::string arg = argv[i];
            auto value = [&]() -> std::string {
                if (i + 1 >= argc)
                    throw std::invalid_argument(arg + " needs a value");
                return argv[++i];
            };
            if (arg == "--suite")
                suite = value();
            else if (arg == "--test")
                specs.push_back(value());
            else if (arg == "--jobs")
                jobs = std::stoi(value());
            else if (arg == "--seed")
                seed = uint32_t(std::stoul(value()));
            else if (arg == "--sequence")
                sequence_path = value();
            else if (arg == "--details")
                details = size_t(std::stoul(value()));
            else if (arg == "--list")
                list = true;
            else if (arg == "--help" || arg == "-h") {
                usage();
                return 0;
            } else
                throw std::invalid_argument("unknown option " + arg);
        }
        if (!suite.empty()) {
            const auto found = kSuites.find(suite);
            if (found == kSuites.end())
                throw std::invalid_argument("unknown suite " + suite);
            specs.insert(specs.end(), found->second.begin(), found->second.end());
        }
        if (specs.empty())
            specs = kSuites.at("ci");
    } catch (const std::exception& error) {
        std::fprintf(stderr, "tile_tb: %s\n", error.what());
        usage();
        return 2;
    }

    // PARSE ALL TESTS
    std::vector<TestSpec> tests;
    size_t parse_failures = 0;
    for (const std::string& text : specs) {
        try {
            tests.push_back(parse_spec(text));
        } catch (const std::exception& error) {
            std::printf("FAIL %s: %s\n", text.c_str(), error.what());
            ++parse_failures;
        }
    }
    if (list) {
        for (const TestSpec& spec : tests)
            std::printf("%s\n", spec.name.c_str());
        return 0;
    }

    // SCENE AND MODEL
    const auto start = std::chrono::steady_clock::now();
    flow::set_worker_threads(2);
    std::unique_ptr<Scene> scene;
    try {
        scene = std::make_unique<Scene>(make_scene(seed, sequence_path));
    } catch (const std::exception& error) {
        std::printf("FAIL scene: %s\n", error.what());
        std::printf("0 passed, %zu failed\n", tests.size() + parse_failures + 1);
        return 1;
    }
    std::printf("scene ready in %.1f s\n",
                std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count());
    std::fflush(stdout);

    // RUN
    std::vector<Report> reports(tests.size());
    std::atomic<size_t> next{0};
    std::mutex print_lock;
    auto worker = [&] {
        for (size_t i = next++; i < tests.size(); i = next++) {
            Report& report = reports[i];
            report.name = tests[i].name;
            report.max_details = details;
            try {
                Bench bench(*scene, tests[i], name_hash(tests[i].name) ^ seed, report);
                bench.run();
            } catch (const std::exception& error) {
                report.error("exception", error.what());
            }

            std::lock_guard<std::mutex> guard(print_lock);
            const double rate = report.sim_seconds > 0 ? report.pixels / report.sim_seconds : 0.0;
            std::printf("%s %s: %llu pixels, %llu cycles, simulation %.1f s (%.0f pixels/s), model %.1f s",
                        report.passed() ? "PASS" : "FAIL", report.name.c_str(), (unsigned long long)report.pixels,
                        (unsigned long long)report.cycles, report.sim_seconds, rate, report.model_seconds);
            for (const std::string& note : report.notes)
                std::printf(", %s", note.c_str());
            std::printf("\n");
            if (!report.passed()) {
                if (report.counts.empty())
                    std::printf("    nothing was checked\n");
                std::string counts;
                for (const auto& [kind, count] : report.counts)
                    counts += format("%s%s %llu", counts.empty() ? "" : ", ", kind.c_str(), (unsigned long long)count);
                if (!counts.empty())
                    std::printf("    %llu errors: %s\n", (unsigned long long)report.total(), counts.c_str());
                for (const std::string& line : report.first_details())
                    std::printf("    %s\n", line.c_str());
            }
            std::fflush(stdout);
        }
    };
    const int hardware = std::max(1, int(std::thread::hardware_concurrency()) - 1);
    const int count = std::max(1, std::min(jobs > 0 ? jobs : hardware, int(tests.size())));
    std::vector<std::thread> threads;
    for (int i = 1; i < count; ++i)
        threads.emplace_back(worker);
    worker();
    for (std::thread& thread : threads)
        thread.join();

    size_t passed = 0;
    size_t failed = parse_failures;
    for (const Report& report : reports)
        (report.passed() ? passed : failed) += 1;
    std::printf("%zu passed, %zu failed\n", passed, failed);
    return failed > 0 || passed == 0 ? 1 : 0;
}
