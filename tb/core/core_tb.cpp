#include <algorithm>
#include <array>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vcore_top.h"
#include "Vcore_top___024root.h"
#include "verilated.h"
#ifdef CORE_TRACE
#include "verilated_vcd_c.h"
#endif

#include "flowmodel.h"

#ifndef ACTIVE_LINES
#error "ACTIVE_LINES must be defined to the value given to the RTL"
#endif

namespace {

constexpr int kTiles = 4;
constexpr int kWidth = 1280;
constexpr int kLines = ACTIVE_LINES;
constexpr uint32_t kAddressMask = (1u << 24) - 1;
constexpr uint64_t kSearchLimit = 1000000 + 6000ull * kLines;  // cycles allowed for one search
constexpr int kWaitPorts = 0;                                    // state encoding of core_sequencer

// BIT ACCESS
inline uint64_t low_mask(int width) { return width >= 64 ? ~0ull : (1ull << width) - 1; }

template <typename T>
uint64_t get_bits(const T& value, int lsb, int width)
{
    return (uint64_t(value) >> lsb) & low_mask(width);
}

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

std::string format(const char* pattern, ...)
{
    char buffer[1024];
    va_list args;
    va_start(args, pattern);
    vsnprintf(buffer, sizeof buffer, pattern, args);
    va_end(args);
    return buffer;
}

// RESULTS OF THE RUN
struct Tally {
    int passed = 0;
    int failed = 0;

    void check(bool ok, const std::string& name, const std::string& detail = "")
    {
        if (ok) {
            ++passed;
            std::printf("PASS %s\n", name.c_str());
        } else {
            ++failed;
            std::printf("FAIL %s%s%s\n", name.c_str(), detail.empty() ? "" : ": ", detail.c_str());
        }
        std::fflush(stdout);
    }
};

// SDRAM MAP
uint32_t level_offset(int level) { return level == 0 ? 0 : level == 1 ? 0x64000 : 0x7D000; }
uint32_t row_pitch(int level) { return 512u >> level; }
uint32_t pyramid_base(int buffer) { return uint32_t(buffer) * 0x90000; }
uint32_t flow_base(int buffer) { return 0x1B0000 + uint32_t(buffer) * 0x90000; }

// SCENE
// A smooth random texture moved by a displacement field that grows with t. One band
// is nearly flat, one moves past the search range and one is new noise in every frame,
// so that every confidence code appears.
uint32_t hash(uint32_t a, uint32_t b, uint32_t c)
{
    uint32_t h = a * 0x9E3779B1u ^ (b + 0x7F4A7C15u) * 0x85EBCA77u ^ (c + 0x165667B1u) * 0xC2B2AE3Du;
    h ^= h >> 15;
    h *= 0x2C1B3C6Du;
    h ^= h >> 12;
    h *= 0x297A2D39u;
    h ^= h >> 15;
    return h;
}

double lattice(int x, int y, uint32_t seed) { return double(hash(uint32_t(x), uint32_t(y), seed) & 0xffff) / 65535.0; }

double value_noise(double x, double y, double cell, uint32_t seed)
{
    const double gx = x / cell, gy = y / cell;
    const int ix = int(std::floor(gx)), iy = int(std::floor(gy));
    const double fx = gx - ix, fy = gy - iy;
    const double a = lattice(ix, iy, seed), b = lattice(ix + 1, iy, seed);
    const double c = lattice(ix, iy + 1, seed), d = lattice(ix + 1, iy + 1, seed);
    return (a * (1 - fx) + b * fx) * (1 - fy) + (c * (1 - fx) + d * fx) * fy;
}

flow::Image make_frame(int t, uint32_t seed)
{
    flow::Image image(kWidth, kLines);
    for (int y = 0; y < kLines; ++y) {
        for (int x = 0; x < kWidth; ++x) {
            double u = t * (1.5 + 1.2 * std::sin(y / 7.0) + x / 700.0);
            double v = t * (0.6 * std::cos(x / 90.0) - 0.3);
            if (x >= 900 && x < 1000)
                u = 37.0 * t;
            const double sx = x + u, sy = y + v;
            const uint32_t content = (x >= 200 && x < 260) ? seed + 1000u * uint32_t(t + 1) : seed;
            double value = 0.55 * value_noise(sx, sy, 3.0, content) + 0.3 * value_noise(sx, sy, 9.0, content + 1) +
                           0.15 * value_noise(sx, sy, 27.0, content + 2);
            const double contrast = (x >= 560 && x < 660) ? 0.04 : 1.0;
            value = 128.0 + (value - 0.5) * 360.0 * contrast;
            value += int(hash(uint32_t(x), uint32_t(y), seed * 131u + uint32_t(t)) % 9) - 4;
            image.raw(x, y) = uint8_t(std::clamp(int(std::lround(value)), 0, 255));
        }
    }
    return image;
}

// DMA PORT MODELS
// Plain memory behind the client side of the DMA ports, with random latency and stalls.
struct Descriptor {
    int number = 0;
    uint32_t base = 0;
    int rows = 0;
    int words = 0;
    int pitch = 0;
};

struct Timing {
    int valid_percent = 80;    // chance of a word per cycle once a row is under way
    int row_wait_max = 24;     // wait before each row (burst)
    int long_stall_percent = 2;
    int long_stall_max = 300;
    int ready_percent = 85;    // write port wr_ready
};

class ReadPort {
public:
    ReadPort(const char* name, std::vector<uint32_t>& memory, std::mt19937& rng, const Timing& timing)
        : name_(name), memory_(memory), rng_(rng), timing_(timing)
    {
    }

    // outputs for this cycle
    bool desc_ready = false;
    bool rd_valid = false;
    uint32_t rd_data = 0;
    int rd_number = 0;
    bool rd_row_last = false;
    bool rd_last = false;

    void drive(bool reset)
    {
        desc_ready = !reset && hold_ == 0 && queue_.size() < 3;
        rd_valid = false;
        if (reset || queue_.empty() || wait_ > 0)
            return;
        if (int(rng_() % 100) >= timing_.valid_percent)
            return;
        const Descriptor& d = queue_.front();
        rd_valid = true;
        rd_data = memory_[(d.base + uint32_t(row_) * d.pitch + uint32_t(word_)) & kAddressMask];
        rd_number = d.number;
        rd_row_last = word_ == d.words - 1;
        rd_last = rd_row_last && row_ == d.rows - 1;
    }

    void update(bool reset, bool desc_fire, const Descriptor& incoming, bool word_fire)
    {
        if (reset) {
            queue_.clear();
            hold_ = 3 + int(rng_() % 10);
            row_ = word_ = 0;
            return;
        }
        if (hold_ > 0)
            --hold_;
        if (wait_ > 0)
            --wait_;
        if (desc_fire) {
            queue_.push_back(incoming);
            hold_ = 2 + int(rng_() % 6);
            if (queue_.size() == 1)
                start_row();
        }
        if (word_fire) {
            ++words_moved;
            const Descriptor& d = queue_.front();
            if (++word_ == d.words) {
                word_ = 0;
                if (++row_ == d.rows) {
                    row_ = 0;
                    queue_.pop_front();
                }
                if (!queue_.empty())
                    start_row();
            }
        }
    }

    bool empty() const { return queue_.empty(); }
    const char* name() const { return name_; }
    uint64_t words_moved = 0;

private:
    void start_row()
    {
        wait_ = int(rng_() % (timing_.row_wait_max + 1));
        if (int(rng_() % 100) < timing_.long_stall_percent)
            wait_ += int(rng_() % (timing_.long_stall_max + 1));
    }

    const char* name_;
    std::vector<uint32_t>& memory_;
    std::mt19937& rng_;
    const Timing& timing_;
    std::deque<Descriptor> queue_;
    int hold_ = 0;
    int wait_ = 0;
    int row_ = 0;
    int word_ = 0;
};

class WritePort {
public:
    WritePort(std::vector<uint32_t>& memory, std::mt19937& rng, const Timing& timing)
        : memory_(memory), rng_(rng), timing_(timing)
    {
    }

    bool desc_ready = false;
    bool wr_ready = false;
    bool done_valid = false;
    int done_number = 0;
    int last_done = -1;    // number of the last done flag sent

    // every committed word address, counted, for the checks of one search
    std::map<uint32_t, int> written;
    int dropped_words = 0;

    void drive(bool reset)
    {
        desc_ready = !reset && hold_ == 0 && open_.size() < 5;
        wr_ready = !reset && int(rng_() % 100) < timing_.ready_percent;
        done_valid = false;
        if (reset || open_.empty())
            return;
        const Open& head = open_.front();
        if (head.complete && head.wait == 0) {
            done_valid = true;
            done_number = head.desc.number;
        }
    }

    void update(bool reset, bool desc_fire, const Descriptor& incoming, bool word_fire, uint32_t data, int number)
    {
        if (reset) {
            open_.clear();
            hold_ = 3 + int(rng_() % 10);
            return;
        }
        if (hold_ > 0)
            --hold_;
        for (Open& entry : open_)
            if (entry.complete && entry.wait > 0)
                --entry.wait;
        if (done_valid) {
            last_done = open_.front().desc.number;
            commit(open_.front());
            open_.pop_front();
        }
        if (word_fire) {
            auto target = std::find_if(open_.begin(), open_.end(), [&](const Open& entry) {
                return entry.desc.number == number && !entry.complete;
            });
            if (target == open_.end()) {
                ++dropped_words;
            } else {
                target->data.push_back(data);
                if (int(target->data.size()) == target->desc.rows * target->desc.words) {
                    target->complete = true;
                    target->wait = 4 + int(rng_() % 60);
                }
            }
        }
        if (desc_fire) {
            open_.push_back({incoming, {}, false, 0});
            hold_ = 2 + int(rng_() % 6);
        }
    }

    bool empty() const { return open_.empty(); }

private:
    struct Open {
        Descriptor desc;
        std::vector<uint32_t> data;
        bool complete;
        int wait;
    };

    void commit(const Open& entry)
    {
        size_t index = 0;
        for (int r = 0; r < entry.desc.rows; ++r)
            for (int w = 0; w < entry.desc.words; ++w) {
                const uint32_t address = (entry.desc.base + uint32_t(r) * entry.desc.pitch + uint32_t(w)) & kAddressMask;
                memory_[address] = entry.data[index++];
                ++written[address];
            }
    }

    std::vector<uint32_t>& memory_;
    std::mt19937& rng_;
    const Timing& timing_;
    std::deque<Open> open_;
    int hold_ = 0;
};

// TESTBENCH
struct Expected {
    std::array<flow::LevelResult, flow::kLevels> levels;
};

class Bench {
public:
    Bench(uint32_t seed, const Timing& timing)
        : rng_(seed), timing_(timing), memory_(1u << 24, 0xDEADBEEFu), cur_("current", memory_, rng_, timing_),
          ref_("reference", memory_, rng_, timing_), tmp_("temporal", memory_, rng_, timing_),
          crs_("coarse", memory_, rng_, timing_), flow_(memory_, rng_, timing_)
    {
        context_.fatalOnError(false);
        top_ = std::make_unique<Vcore_top>(&context_);
        top_->core_clk = 0;
        top_->core_rst = 1;
        top_->core_por_rst = 1;
        top_->core_trigger_valid = 0;
        top_->core_trigger_frame = 0;
        top_->core_mem_reset = 0;
        top_->capture_aborted = 0;
        top_->camera_present = 1;
        top_->control_enable = 1;
        top_->control_temporal = 1;
        top_->texture_threshold = flow::kDefaultTextureThreshold;
        top_->row_credit = 0x3ff;
        top_->eval();
        clear_results();
        clear_broadcast();
    }

    ~Bench()
    {
        top_->final();
#ifdef CORE_TRACE
        if (trace_)
            trace_->close();
#endif
    }

#ifdef CORE_TRACE
    uint64_t trace_cycles = 0;
    void open_trace(const char* path, uint64_t cycles)
    {
        context_.traceEverOn(true);
        trace_ = std::make_unique<VerilatedVcdC>();
        top_->trace(trace_.get(), 99);
        trace_->open(path);
        trace_cycles = cycles;
    }
#endif

    Vcore_top& top() { return *top_; }
    bool rtl_error() const { return context_.gotError(); }
    std::vector<uint32_t>& memory() { return memory_; }
    WritePort& flow_port() { return flow_; }
    uint64_t cycle() const { return cycle_; }

    // output pacing of the level-0 result rows, in cycles per row, 0 for none
    int line_cycles = 0;
    bool mem_reset = false;

    // directed port states: every ready term of the search ports held low or high, and the
    // flow write data held back
    bool block_ports = false;
    bool force_ports = false;
    bool stall_flow = false;

    // one done flag of this number, sent in the next cycle without a done flag of the port
    int stray_done = -1;
    int stray_sent = 0;

    // row log: level starts, the first and last pixel of every tile row, and the pass ends
    std::FILE* rows_log = nullptr;

    // last cycle of the sequencer's port wait, and the last cycle it saw a trigger
    uint64_t wait_exit_cycle = 0;
    uint64_t trigger_seen_cycle = 0;

    // reference census broadcast, checked word by word against the model
    std::array<flow::Census, flow::kLevels> reference_census;
    std::array<std::vector<uint8_t>, flow::kLevels> broadcast_seen;
    int broadcast_wrong = 0;
    int broadcast_repeated = 0;
    std::string broadcast_first;

    // level-0 results of the current search, one entry per pixel, -1 until seen
    std::vector<int64_t> level0;
    int level0_duplicates = 0;
    int level0_outside = 0;
    int level0_seen = 0;
    int aborted_pulses = 0;
    int overrun_pulses = 0;
    int level_starts = 0;

    void clear_broadcast()
    {
        for (int level = 0; level < flow::kLevels; ++level)
            broadcast_seen[level].assign(size_t(kLines >> level) * words_per_row(level), 0);
        broadcast_wrong = 0;
        broadcast_repeated = 0;
        broadcast_first.clear();
    }

    static int words_per_row(int level) { return ((kWidth >> level) + 2) / 3; }

    void clear_results()
    {
        level0.assign(size_t(kWidth) * kLines, -1);
        level0_duplicates = 0;
        level0_outside = 0;
        level0_seen = 0;
        row_count_.assign(kLines, 0);
    }

    void step()
    {
        Vcore_top& t = *top_;
        const bool reset = t.port_reset;

        // PORT OUTPUTS
        cur_.drive(reset);
        ref_.drive(reset);
        tmp_.drive(reset);
        crs_.drive(reset);
        flow_.drive(reset);
        t.cur_desc_ready = cur_.desc_ready;
        t.cur_rd_valid = cur_.rd_valid;
        t.cur_rd_data = cur_.rd_data;
        t.cur_rd_number = cur_.rd_number;
        t.cur_rd_row_last = cur_.rd_row_last;
        t.cur_rd_last = cur_.rd_last;
        t.ref_desc_ready = ref_.desc_ready;
        t.ref_rd_valid = ref_.rd_valid;
        t.ref_rd_data = ref_.rd_data;
        t.ref_rd_number = ref_.rd_number;
        t.ref_rd_row_last = ref_.rd_row_last;
        t.ref_rd_last = ref_.rd_last;
        t.tmp_desc_ready = tmp_.desc_ready;
        t.tmp_rd_valid = tmp_.rd_valid;
        t.tmp_rd_data = tmp_.rd_data;
        t.tmp_rd_number = tmp_.rd_number;
        t.tmp_rd_row_last = tmp_.rd_row_last;
        t.tmp_rd_last = tmp_.rd_last;
        t.crs_desc_ready = crs_.desc_ready;
        t.crs_rd_valid = crs_.rd_valid;
        t.crs_rd_data = crs_.rd_data;
        t.crs_rd_number = crs_.rd_number;
        t.crs_rd_row_last = crs_.rd_row_last;
        t.crs_rd_last = crs_.rd_last;
        t.flow_desc_ready = flow_.desc_ready;
        t.flow_wr_ready = flow_.wr_ready;
        t.flow_done_valid = flow_.done_valid;
        t.flow_done_number = flow_.done_number;
        t.row_credit = credit();
        if (block_ports || force_ports) {
            const uint8_t ready = force_ports ? 1 : 0;
            t.cur_desc_ready = t.ref_desc_ready = t.tmp_desc_ready = t.crs_desc_ready = ready;
            t.flow_desc_ready = t.flow_wr_ready = ready;
        }
        if (stall_flow)
            t.flow_wr_ready = 0;
        if (stray_done >= 0 && !flow_.done_valid && !reset) {
            t.flow_done_valid = 1;
            t.flow_done_number = stray_done;
            stray_done = -1;
            ++stray_sent;
        }
        // mem_top makes core_mem_reset through a synchronizer with reset value 1 on the core
        // reset, so that flag echoes every core reset but no port reset.
        echo_ = (echo_ << 1) | (t.core_rst ? 1u : 0u);
        t.core_mem_reset = mem_reset || (echo_ & 7u) != 0;
        t.core_clk = 0;
        t.eval();
#ifdef CORE_TRACE
        if (trace_ && cycle_ < trace_cycles)
            trace_->dump(2 * cycle_);
#endif

        // TRANSFERS AT THIS EDGE
        const bool cur_desc = t.cur_desc_valid && t.cur_desc_ready;
        const bool ref_desc = t.ref_desc_valid && t.ref_desc_ready;
        const bool tmp_desc = t.tmp_desc_valid && t.tmp_desc_ready;
        const bool crs_desc = t.crs_desc_valid && t.crs_desc_ready;
        const bool flow_desc = t.flow_desc_valid && t.flow_desc_ready;
        const Descriptor cur_in{t.cur_desc_number, t.cur_desc_base, t.cur_desc_rows, t.cur_desc_words, t.cur_desc_pitch};
        const Descriptor ref_in{t.ref_desc_number, t.ref_desc_base, t.ref_desc_rows, t.ref_desc_words, t.ref_desc_pitch};
        const Descriptor tmp_in{t.tmp_desc_number, t.tmp_desc_base, t.tmp_desc_rows, t.tmp_desc_words, t.tmp_desc_pitch};
        const Descriptor crs_in{t.crs_desc_number, t.crs_desc_base, t.crs_desc_rows, t.crs_desc_words, t.crs_desc_pitch};
        const Descriptor flow_in{t.flow_desc_number, t.flow_desc_base, t.flow_desc_rows, t.flow_desc_words,
                                 t.flow_desc_pitch};
        const bool cur_word = t.cur_rd_valid && t.cur_rd_ready;
        const bool ref_word = t.ref_rd_valid && t.ref_rd_ready;
        const bool tmp_word = t.tmp_rd_valid && t.tmp_rd_ready;
        const bool crs_word = t.crs_rd_valid && t.crs_rd_ready;
        const bool flow_word = t.flow_wr_valid && t.flow_wr_ready;
        const uint32_t flow_data = t.flow_wr_data;
        const int flow_number = t.flow_wr_number;

        // A new search starts with level 2, and what came before belongs to an older search.
        if (t.result_start) {
            ++level_starts;
            if (t.result_level == 2) {
                clear_results();
                clear_broadcast();
                flow_.written.clear();
            }
            if (t.result_level == 0) {
                credit_open_ = cycle_ + 40;
                consumed_ = 0;
                last_consume_ = cycle_;
            }
        }
        if (t.search_aborted)
            ++aborted_pulses;
        if (t.flow_overrun)
            ++overrun_pulses;
        const auto* root = t.rootp;
        const int state_before = root->core_top__DOT__u_sequencer__DOT__state;
        if (root->core_top__DOT__seq_trigger_valid)
            trigger_seen_cycle = cycle_;
        if (root->core_top__DOT__ref_valid)
            take_broadcast(root->core_top__DOT__level, root->core_top__DOT__ref_row, root->core_top__DOT__ref_word,
                           root->core_top__DOT__ref_data);
        for (int k = 0; k < kTiles; ++k)
            if (get_bits(t.result_valid, k, 1))
                take_result(k, int(get_bits(t.result_row, 10 * k, 10)), int(get_bits(t.result_col, 9 * k, 9)),
                            uint32_t(get_bits(t.result_entry, 18 * k, 18)));

        t.core_clk = 1;
        t.eval();
#ifdef CORE_TRACE
        if (trace_ && cycle_ < trace_cycles) {
            trace_->dump(2 * cycle_ + 1);
        }
#endif
        if (state_before == kWaitPorts && root->core_top__DOT__u_sequencer__DOT__state != kWaitPorts)
            wait_exit_cycle = cycle_;
        if (rows_log)
            log_rows();
        ++cycle_;

        // PORT STATE
        cur_.update(reset, cur_desc, cur_in, cur_word);
        ref_.update(reset, ref_desc, ref_in, ref_word);
        tmp_.update(reset, tmp_desc, tmp_in, tmp_word);
        crs_.update(reset, crs_desc, crs_in, crs_word);
        flow_.update(reset, flow_desc, flow_in, flow_word, flow_data, flow_number);
        consume_rows();

        // one-cycle inputs
        t.core_trigger_valid = 0;
        t.capture_aborted = 0;
    }

    void run(uint64_t cycles)
    {
        for (uint64_t i = 0; i < cycles; ++i)
            step();
    }

    // Runs until the condition holds, false on the limit
    bool run_until(const std::function<bool()>& done, uint64_t limit)
    {
        for (uint64_t i = 0; i < limit; ++i) {
            if (done())
                return true;
            step();
        }
        return done();
    }

    // The mem-domain crossing holds the frame number from at least two core cycles before its valid.
    void trigger(int frame)
    {
        top_->core_trigger_frame = uint16_t(frame);
        step();
        step();
        top_->core_trigger_valid = 1;
        step();
    }

    bool ports_quiet() const { return cur_.empty() && ref_.empty() && tmp_.empty() && crs_.empty() && flow_.empty(); }

private:
    void log_rows()
    {
        const auto* root = top_->rootp;
        const int level = root->core_top__DOT__level;
        if (top_->result_start)
            std::fprintf(rows_log, "start %d %llu\n", level, (unsigned long long)cycle_);
        if (root->core_top__DOT__pass_idle && !pass_idle_)
            std::fprintf(rows_log, "idle %d %llu\n", level, (unsigned long long)cycle_);
        pass_idle_ = root->core_top__DOT__pass_idle;
        if (root->core_top__DOT__ref_valid && root->core_top__DOT__ref_word == words_per_row(level) - 1)
            std::fprintf(rows_log, "ref %d %d %llu\n", level, int(root->core_top__DOT__ref_row),
                         (unsigned long long)cycle_);
        for (int k = 0; k < kTiles; ++k) {
            const int col = int(get_bits(root->core_top__DOT__res_col, 9 * k, 9));
            if (get_bits(root->core_top__DOT__res_valid, k, 1) && (col == 0 || col == (320 >> level) - 1))
                std::fprintf(rows_log, "%s %d %d %d %llu\n", col == 0 ? "first" : "last", level, k,
                             int(get_bits(root->core_top__DOT__res_row, 10 * k, 10)), (unsigned long long)cycle_);
        }
    }

    bool pass_idle_ = false;

    int credit() const
    {
        if (cycle_ < credit_open_)
            return 0;
        return std::min(consumed_ + 16, 1023);
    }

    void take_result(int tile, int row, int col, uint32_t entry)
    {
        const int x = 320 * tile + col;
        ++level0_seen;
        if (row >= kLines || col >= 320) {
            ++level0_outside;
            return;
        }
        int64_t& slot = level0[size_t(row) * kWidth + x];
        if (slot >= 0)
            ++level0_duplicates;
        slot = entry;
        ++row_count_[row];
    }

    void take_broadcast(int level, int row, int word, const VlWide<3>& data)
    {
        const flow::Census& census = reference_census[level];
        const int width = kWidth >> level;
        if (level > 2 || row >= census.height || word >= words_per_row(level)) {
            ++broadcast_wrong;
            return;
        }
        uint8_t& seen = broadcast_seen[level][size_t(row) * words_per_row(level) + word];
        if (seen++)
            ++broadcast_repeated;
        for (int j = 0; j < 3; ++j) {
            const int x = std::min(3 * word + j, width - 1);
            const uint32_t want = census.descriptors[size_t(row) * width + x];
            const uint32_t got = uint32_t(get_bits(data, 24 * j, 24));
            if (got != want && broadcast_wrong++ == 0)
                broadcast_first = format("first at level %d row %d column %d: 0x%06x, model 0x%06x", level, row, x, got,
                                         want);
        }
    }

    void consume_rows()
    {
        if (consumed_ >= kLines || row_count_.empty())
            return;
        if (row_count_[consumed_] == kWidth && cycle_ >= last_consume_ + uint64_t(line_cycles)) {
            ++consumed_;
            last_consume_ = cycle_;
        }
    }

    VerilatedContext context_;
    std::unique_ptr<Vcore_top> top_;
    std::mt19937 rng_;
    Timing timing_;
    std::vector<uint32_t> memory_;
    ReadPort cur_, ref_, tmp_, crs_;
    WritePort flow_;
    uint64_t cycle_ = 0;
    uint32_t echo_ = 0;
    uint64_t credit_open_ = 0;
    int consumed_ = 0;
    uint64_t last_consume_ = 0;
    std::vector<int> row_count_;
#ifdef CORE_TRACE
    std::unique_ptr<VerilatedVcdC> trace_;
#endif
};

// STIMULUS AND CHECKS
class Test {
public:
    Test(uint32_t seed, const Timing& timing) : bench_(seed, timing), seed_(seed) {}
    Bench& bench() { return bench_; }

    void run(bool quick);
    void run_directed();
    void run_directed_only();
    void finish();
    const Tally& tally() const { return tally_; }

private:
    void load_pyramid(int frame)
    {
        const flow::Pyramid& pyramid = pyramid_of(frame);
        const uint32_t base = pyramid_base(frame % 3);
        for (int level = 0; level < flow::kLevels; ++level) {
            const flow::Image& image = pyramid[level];
            for (int y = 0; y < image.height; ++y)
                for (int k = 0; k < image.width / 4; ++k) {
                    uint32_t word = 0;
                    for (int j = 0; j < 4; ++j)
                        word |= uint32_t(image.pixels[size_t(y) * image.width + 4 * k + j]) << (8 * j);
                    bench_.memory()[base + level_offset(level) + uint32_t(y) * row_pitch(level) + uint32_t(k)] = word;
                }
        }
    }

    const flow::Pyramid& pyramid_of(int frame)
    {
        auto found = pyramids_.find(frame);
        if (found == pyramids_.end())
            found = pyramids_.emplace(frame, flow::build_pyramid(make_frame(frame, seed_))).first;
        return found->second;
    }

    Expected model(int frame, const Expected* temporal, int threshold)
    {
        flow::Config config;
        config.texture_threshold = threshold;
        Expected result;
        for (int level = flow::kLevels - 1; level >= 0; --level) {
            const bool top = level + 1 == flow::kLevels;
            result.levels[level] = flow::search_level(level, pyramid_of(frame)[level], pyramid_of(frame - 1)[level],
                                                      temporal ? &temporal->levels[level] : nullptr,
                                                      top ? nullptr : &result.levels[level + 1], config);
        }
        return result;
    }

    // Capture writes the pyramid, then the trigger arrives.
    void capture(int frame)
    {
        load_pyramid(frame);
        if (frame > 0)
            for (int level = 0; level < flow::kLevels; ++level)
                bench_.reference_census[level] = flow::census(pyramid_of(frame - 1)[level]);
    }

    void capture_and_trigger(int frame)
    {
        capture(frame);
        bench_.trigger(frame);
    }

    bool wait_search_end(uint64_t limit = kSearchLimit)
    {
        // search_busy is registered, so it rises two edges after the trigger reaches core_top
        Vcore_top& t = bench_.top();
        bench_.run(1);
        return bench_.run_until([&] { return !t.search_busy; }, limit);
    }

    bool wait_level(int level, uint64_t extra)
    {
        Vcore_top& t = bench_.top();
        const bool ok = bench_.run_until([&] { return t.result_start && t.result_level == level; }, kSearchLimit);
        bench_.run(extra);
        return ok;
    }

    void check_not_searched(int frame, const std::string& why);
    void check_sensitive(const Expected& with, const Expected& without, const std::string& what);
    void check_search(int frame, const Expected& expected, const std::string& label, bool whole_flow = true);

    void reset_holding_ports();
    void trigger_at_port_release(int frame, int offset, const std::string& name);
    int next_frame() { return directed_frame_++; }

    Bench bench_;
    uint32_t seed_;
    int directed_frame_ = 19;
    Tally tally_;
    std::map<int, flow::Pyramid> pyramids_;
};

void Test::check_not_searched(int frame, const std::string& why)
{
    Vcore_top& t = bench_.top();
    const int starts = bench_.level_starts;
    bench_.run(2000);
    tally_.check(!t.search_busy && bench_.level_starts == starts, format("frame %d is not searched (%s)", frame, why.c_str()),
                 format("search_busy %d, %d level starts", int(t.search_busy), bench_.level_starts - starts));
}

// The case only tests the seeds when they change the model's result.
void Test::check_sensitive(const Expected& with, const Expected& without, const std::string& what)
{
    int changed = 0;
    for (int level = 0; level < flow::kLevels; ++level)
        for (size_t i = 0; i < with.levels[level].stored.size(); ++i)
            changed += with.levels[level].stored[i] != without.levels[level].stored[i];
    tally_.check(changed > 0, what + format(" change %d stored vectors of the model", changed));
}

// Without whole_flow only the stored vectors of levels 2 and 1 are compared, for a frame whose
// level-0 flow was given up.
void Test::check_search(int frame, const Expected& expected, const std::string& label, bool whole_flow)
{
    Vcore_top& t = bench_.top();
    const std::string name = format("frame %d (%s)", frame, label.c_str());

    const uint64_t begin = bench_.cycle();
    const bool ended = wait_search_end();
    tally_.check(ended, name + " search ends", format("still busy after %llu cycles", (unsigned long long)kSearchLimit));
    if (!ended)
        return;
    bench_.run(200);
    std::printf("     %s took %llu cycles (L2 %u, L1 %u, L0 %u)\n", name.c_str(),
                (unsigned long long)(bench_.cycle() - begin), t.search_cycles_l2, t.search_cycles_l1,
                t.search_cycles_l0);
    tally_.check(t.search_cycles_l2 > 0 && t.search_cycles_l1 > 0 && t.search_cycles_l0 > 0 && t.search_frame == frame,
                 name + " statistics",
                 format("cycles %u %u %u, frame %u", t.search_cycles_l2, t.search_cycles_l1, t.search_cycles_l0,
                        t.search_frame));

    // STORED VECTORS OF EVERY LEVEL
    const uint32_t base = flow_base(frame % 2);
    size_t expected_words = 0;
    for (int level = flow::kLevels - 1; level >= (whole_flow ? 0 : 1); --level) {
        const flow::LevelResult& result = expected.levels[level];
        const int words = result.width * 3 / 8;
        expected_words += size_t(words) * result.height;
        int wrong = 0;
        std::string first;
        for (int y = 0; y < result.height; ++y) {
            const uint32_t row = base + level_offset(level) + uint32_t(y) * row_pitch(level);
            for (int m = 0; m < result.width / 8; ++m) {
                uint16_t vectors[8];
                flow::unpack_group(&bench_.memory()[row + 3 * m], vectors);
                for (int k = 0; k < 8; ++k) {
                    const int x = 8 * m + k;
                    const uint16_t want = result.stored_at(x, y);
                    if (vectors[k] != want) {
                        if (wrong++ == 0)
                            first = format("first at (%d, %d): 0x%03x, model 0x%03x", x, y, vectors[k], want);
                    }
                }
            }
        }
        tally_.check(wrong == 0, format("%s level %d stored vectors (%d)", name.c_str(), level, result.width * result.height),
                     format("%d wrong, %s", wrong, first.c_str()));
    }

    // REFERENCE CENSUS BROADCAST
    int unsent = 0;
    size_t total = 0;
    for (int level = 0; level < flow::kLevels; ++level) {
        total += bench_.broadcast_seen[level].size();
        for (uint8_t seen : bench_.broadcast_seen[level])
            unsent += seen == 0;
    }
    tally_.check(unsent == 0 && bench_.broadcast_wrong == 0 && bench_.broadcast_repeated == 0,
                 format("%s reference census broadcast (%zu words)", name.c_str(), total),
                 format("%d wrong descriptors, %d words unsent, %d sent twice, %s", bench_.broadcast_wrong, unsent,
                        bench_.broadcast_repeated, bench_.broadcast_first.c_str()));

    // WRITES LAND ONCE, IN THE FLOW BUFFER
    int outside = 0, repeated = 0;
    for (const auto& [address, count] : bench_.flow_port().written) {
        if (address < base || address >= base + 0x83400)
            ++outside;
        if (count != 1)
            ++repeated;
    }
    tally_.check(outside == 0 && repeated == 0 &&
                     (whole_flow ? bench_.flow_port().written.size() == expected_words
                                 : bench_.flow_port().written.size() >= expected_words) &&
                     bench_.flow_port().dropped_words == 0,
                 name + " flow writes",
                 format("%zu words written (%zu expected), %d outside, %d repeated, %d dropped by the port",
                        bench_.flow_port().written.size(), expected_words, outside, repeated,
                        bench_.flow_port().dropped_words));

    // LEVEL-0 RESULTS
    const flow::LevelResult& level0 = expected.levels[0];
    std::array<int, 8> codes{};
    for (uint32_t entry : level0.entries)
        ++codes[flow::entry_confidence(entry)];
    std::printf("     confidence codes 1..7 in the model: %d %d %d %d %d %d %d\n", codes[1], codes[2], codes[3], codes[4],
                codes[5], codes[6], codes[7]);
    int missing = 0, wrong = 0;
    std::string first;
    for (int y = 0; y < kLines; ++y)
        for (int x = 0; x < kWidth; ++x) {
            const int64_t got = bench_.level0[size_t(y) * kWidth + x];
            const uint32_t want = level0.entries[size_t(y) * kWidth + x] & 0x3ffff;
            if (got < 0)
                ++missing;
            else if (uint32_t(got) != want && wrong++ == 0)
                first = format("first at (%d, %d): 0x%05x, model 0x%05x", x, y, uint32_t(got), want);
        }
    tally_.check(missing == 0 && wrong == 0 && bench_.level0_duplicates == 0 && bench_.level0_outside == 0,
                 format("%s level-0 results (%d)", name.c_str(), kWidth * kLines),
                 format("%d missing, %d wrong, %d repeated, %d outside, %s", missing, wrong, bench_.level0_duplicates,
                        bench_.level0_outside, first.c_str()));
}

void Test::run(bool quick)
{
    Vcore_top& t = bench_.top();

    // RESET
    t.core_rst = 1;
    bench_.run(20);
    t.core_rst = 0;
    t.core_por_rst = 0;
    bench_.run(50);

    // frame 0 only builds a reference
    capture_and_trigger(0);
    check_not_searched(0, "no reference");

    // frame 1 against frame 0, temporal seeds dropped
    capture_and_trigger(1);
    const Expected first = model(1, nullptr, 160);
    check_search(1, first, "temporal dropped");

    // frame 2 with the temporal seeds of frame 1, threshold changed during the search
    t.texture_threshold = 120;
    capture_and_trigger(2);
    bench_.line_cycles = kLines >= 400 ? 2500 : 4000;
    t.texture_threshold = 900;
    const Expected second = model(2, &first, 120);
    check_sensitive(second, model(2, nullptr, 120), "frame 2 temporal seeds");
    check_search(2, second, "temporal seeds, paced output");
    bench_.line_cycles = 0;
    t.texture_threshold = 160;
    if (quick)
        return;

    // frame 3 with CONTROL.TEMPORAL cleared
    t.control_temporal = 0;
    capture_and_trigger(3);
    t.control_temporal = 1;
    const Expected third = model(3, nullptr, 160);
    check_search(3, third, "TEMPORAL cleared");

    // frame 4 aborted in level 1 by the trigger of frame 5
    capture_and_trigger(4);
    tally_.check(wait_level(1, 3000), "frame 4 reaches level 1");
    const int aborts = bench_.aborted_pulses;
    capture_and_trigger(5);
    bench_.run(5);
    tally_.check(bench_.aborted_pulses == aborts + 1, "frame 4 search aborted by the next trigger");
    const Expected fifth = model(5, nullptr, 160);
    check_search(5, fifth, "after an abort, temporal dropped");

    // frame 6 aborted in level 0 by the trigger of frame 7
    capture_and_trigger(6);
    tally_.check(wait_level(0, 9000), "frame 6 reaches level 0");
    capture_and_trigger(7);
    const Expected seventh = model(7, nullptr, 160);
    check_search(7, seventh, "after an abort in level 0");

    // core reset in mid-search, then a clean search. The trigger of frame 9 comes in the
    // first cycle after the reset, and frame 10 is searched only if it was taken.
    capture_and_trigger(8);
    tally_.check(wait_level(1, 2000), "frame 8 reaches level 1");
    t.core_rst = 1;
    bench_.run(20);
    t.core_rst = 0;
    t.core_por_rst = 0;
    capture_and_trigger(9);
    check_not_searched(9, "core reset cleared reference valid");
    capture_and_trigger(10);
    const Expected tenth = model(10, nullptr, 160);
    check_search(10, tenth, "after a core reset");

    // mem reset in mid-search
    capture_and_trigger(11);
    tally_.check(wait_level(2, 500), "frame 11 reaches level 2");
    const int before_mem = bench_.aborted_pulses;
    bench_.mem_reset = true;
    bench_.run(30);
    bench_.mem_reset = false;
    bench_.run(100);
    tally_.check(bench_.aborted_pulses == before_mem + 1 && !t.search_busy, "frame 11 search aborted by a mem reset");
    capture_and_trigger(12);
    check_not_searched(12, "mem reset cleared reference valid");
    capture_and_trigger(13);
    const Expected thirteenth = model(13, nullptr, 160);
    check_search(13, thirteenth, "after a mem reset");

    // aborted capture and camera loss clear reference valid
    t.capture_aborted = 1;
    bench_.step();
    capture_and_trigger(14);
    check_not_searched(14, "capture aborted before it");
    t.camera_present = 0;
    bench_.run(10);
    t.camera_present = 1;
    bench_.run(10);
    capture_and_trigger(15);
    check_not_searched(15, "camera lost before it");
    t.control_enable = 0;
    capture_and_trigger(16);
    check_not_searched(16, "ENABLE cleared");
    t.control_enable = 1;

    // frame 17 has a reference but flow complete was left clear by frame 16
    capture_and_trigger(17);
    const Expected seventeenth = model(17, nullptr, 160);
    check_search(17, seventeenth, "temporal dropped after a frame not searched");
    capture_and_trigger(18);
    const Expected eighteenth = model(18, &seventeenth, 160);
    check_sensitive(eighteenth, model(18, nullptr, 160), "frame 18 temporal seeds");
    check_search(18, eighteenth, "temporal seeds again");

    tally_.check(bench_.ports_quiet(), "no descriptor left open on any port");

    run_directed();
}

// DIRECTED CASES

// A core reset with the search ports held not ready keeps the sequencer in its port wait.
void Test::reset_holding_ports()
{
    Vcore_top& t = bench_.top();
    bench_.block_ports = true;
    t.core_rst = 1;
    bench_.run(20);
    t.core_rst = 0;
    t.core_por_rst = 0;
    bench_.run(50);
}

// Frees the ports and gives the trigger of the frame so that the sequencer sees it offset
// cycles after the last cycle of its port wait. Every ready term is forced high at the
// release, so the wait ends exactly one cycle later. The frame number is held two cycles
// before the valid, as the crossing does.
void Test::trigger_at_port_release(int frame, int offset, const std::string& name)
{
    Vcore_top& t = bench_.top();
    capture(frame);
    t.core_trigger_frame = uint16_t(frame);
    bench_.run(2);
    const int release = std::max(0, -offset);
    const int trigger = release + offset;
    for (int step = 0; step <= std::max(release, trigger); ++step) {
        if (step == release) {
            bench_.block_ports = false;
            bench_.force_ports = true;
        }
        if (step == trigger)
            t.core_trigger_valid = 1;
        bench_.step();
    }
    bench_.run(4);
    bench_.force_ports = false;
    const long long seen = (long long)bench_.trigger_seen_cycle - (long long)bench_.wait_exit_cycle;
    tally_.check(seen == offset, format("%s trigger seen %+d cycles from the last cycle of the port wait", name.c_str(), offset),
                 format("seen at %+lld", seen));
}

void Test::run_directed()
{
    Vcore_top& t = bench_.top();

    // TRIGGER AT THE END OF THE PORT WAIT, NO SEARCH PENDING
    // The frame before is triggered in the port wait that follows a core reset, where it only
    // sets reference valid.
    for (int offset = -1; offset <= 1; ++offset) {
        reset_holding_ports();
        capture_and_trigger(next_frame());
        bench_.run(40);
        const int frame = next_frame();
        const std::string label = format("trigger %+d cycles from the end of the port wait", offset);
        trigger_at_port_release(frame, offset, format("frame %d, no search pending,", frame));
        check_search(frame, model(frame, nullptr, 160), label);
    }

    // TRIGGER AT THE END OF THE PORT WAIT, A SEARCH PENDING
    // The trigger of the pending frame aborts a running search. The next trigger supersedes it.
    for (int offset = -1; offset <= 1; ++offset) {
        const int first = next_frame();
        capture_and_trigger(first);
        tally_.check(wait_level(2, 300), format("frame %d reaches level 2", first));
        bench_.block_ports = true;
        capture_and_trigger(next_frame());
        bench_.run(60);
        const int frame = next_frame();
        const std::string label = format("pending frame superseded %+d cycles from the end of the port wait", offset);
        trigger_at_port_release(frame, offset, format("frame %d, search pending,", frame));
        check_search(frame, model(frame, nullptr, 160), label);
    }

    // MEM RESET DURING THE SEARCH-PORT RESET
    // A soft mem reset lasts 16 mem cycles, about 11 core cycles. It starts the given number of
    // cycles after the abort pulse, inside the 16 cycles of the port reset.
    for (int delay : {2, 6}) {
        const int first = next_frame();
        capture_and_trigger(first);
        tally_.check(wait_level(2, 300), format("frame %d reaches level 2", first));
        const int aborts = bench_.aborted_pulses;
        const int pending = next_frame();
        capture_and_trigger(pending);
        bench_.run_until([&] { return bench_.aborted_pulses > aborts; }, 10);
        const int starts = bench_.level_starts;
        bench_.run(delay);
        bench_.mem_reset = true;
        bench_.run(11);
        bench_.mem_reset = false;
        bench_.run(2000);
        tally_.check(bench_.level_starts == starts && !t.search_busy,
                     format("frame %d is not searched (mem reset %d cycles into the search-port reset)", pending, delay),
                     format("search_busy %d, %d level starts", int(t.search_busy), bench_.level_starts - starts));
        const int lost = next_frame();
        capture_and_trigger(lost);
        check_not_searched(lost, "mem reset in the search-port reset cleared reference valid");
        const int frame = next_frame();
        capture_and_trigger(frame);
        check_search(frame, model(frame, nullptr, 160), "after a mem reset in the search-port reset");
    }

    tally_.check(bench_.overrun_pulses == 0, "no flow write overrun while the port runs",
                 format("%d overrun pulses", bench_.overrun_pulses));

    // FLOW WRITE PORT STALLED
    // The stall starts with the first result of the level. A level-0 tile row then takes about
    // 2,900 cycles at 40 lines and a level-1 row about 1,700, and each tile holds four rows in
    // its packers, so both stalls overrun a segment.
    // TEMPORAL is cleared for the stalled frame, so that its model result has no temporal seeds.
    for (int level : {0, 1}) {
        const int frame = next_frame();
        t.control_temporal = 0;
        capture_and_trigger(frame);
        t.control_temporal = 1;
        const Expected expected = model(frame, nullptr, 160);
        tally_.check(wait_level(level, 0), format("frame %d reaches level %d", frame, level));
        if (level == 0)
            bench_.run_until([&] { return bench_.level0_seen > 0; }, kSearchLimit);
        else
            bench_.run(1000);
        const int aborts = bench_.aborted_pulses;
        const int overruns = bench_.overrun_pulses;
        bench_.stall_flow = true;
        bench_.run(level == 0 ? 20000 : 15000);
        bench_.stall_flow = false;
        tally_.check(bench_.overrun_pulses == overruns + 1,
                     format("frame %d flow write overrun in level %d flagged once", frame, level),
                     format("%d overrun pulses", bench_.overrun_pulses - overruns));
        if (level == 0) {
            check_search(frame, expected, "flow port stalled in level 0", false);
        } else {
            const bool ended = wait_search_end();
            tally_.check(ended && bench_.aborted_pulses == aborts + 1,
                         format("frame %d search aborted by a flow write overrun in level 1", frame),
                         format("search_busy %d, %d abort pulses", int(t.search_busy), bench_.aborted_pulses - aborts));
        }
        const int after = next_frame();
        capture_and_trigger(after);
        check_search(after, model(after, nullptr, 160), format("temporal dropped after a flow overrun in level %d", level));
    }

    // STRAY DONE FLAGS
    // A done flag that matches no open descriptor must leave the writer's count alone. The first
    // comes at the start of level 2, before the writer has issued a descriptor, with the number
    // it will issue next. The second comes in level 1 with the number of the last descriptor done.
    for (int level : {2, 1}) {
        const int frame = next_frame();
        t.control_temporal = 0;
        capture_and_trigger(frame);
        t.control_temporal = 1;
        const Expected expected = model(frame, nullptr, 160);
        const bool reached = wait_level(level, level == 2 ? 0 : 500);
        const bool found = level == 2 || bench_.run_until([&] { return !bench_.flow_port().empty(); }, 20000);
        const bool none_open = level != 2 || bench_.flow_port().empty();
        const int number = level == 2 ? int(t.flow_desc_number) : bench_.flow_port().last_done;
        const int overruns = bench_.overrun_pulses;
        const int aborts = bench_.aborted_pulses;
        const int sent = bench_.stray_sent;
        bench_.stray_done = number;
        bench_.run(2);
        const bool placed = reached && found && none_open && number >= 0 && bench_.stray_sent == sent + 1;
        check_search(frame, expected, format("stray done flag in level %d", level));
        tally_.check(placed && bench_.overrun_pulses == overruns && bench_.aborted_pulses == aborts,
                     format("frame %d no overrun or abort after a stray done flag in level %d", frame, level),
                     format("%d overrun pulses, %d abort pulses, flag %d, level reached %d, open descriptor found "
                            "%d, none open at level 2 %d, %d flags sent",
                            bench_.overrun_pulses - overruns, bench_.aborted_pulses - aborts, number, int(reached),
                            int(found), int(none_open), bench_.stray_sent - sent));
    }

    tally_.check(bench_.ports_quiet(), "no descriptor left open after the directed cases");
}

// The directed cases alone, after a reset and a first search that leaves reference valid set.
void Test::run_directed_only()
{
    Vcore_top& t = bench_.top();
    t.core_rst = 1;
    bench_.run(20);
    t.core_rst = 0;
    t.core_por_rst = 0;
    bench_.run(50);
    directed_frame_ = 0;
    capture_and_trigger(next_frame());
    check_not_searched(0, "no reference");
    const int frame = next_frame();
    capture_and_trigger(frame);
    check_search(frame, model(frame, nullptr, 160), "temporal dropped");
    run_directed();
}

void Test::finish()
{
    tally_.check(!bench_.rtl_error(), "no RTL assertion fired");
}

}  // namespace

int main(int argc, char** argv)
{
    uint32_t seed = 1;
    bool quick = false;
    bool directed = false;
    Timing timing;
    std::string trace_path, rows_path;
    uint64_t trace_cycles = 0;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        if (arg == "--seed" && i + 1 < argc)
            seed = uint32_t(std::strtoul(argv[++i], nullptr, 0));
        else if (arg == "--quick")
            quick = true;
        else if (arg == "--directed")
            directed = true;
        else if (arg == "--slow") {
            timing.valid_percent = 40;
            timing.row_wait_max = 120;
            timing.long_stall_percent = 8;
            timing.ready_percent = 50;
        } else if (arg == "--rows" && i + 1 < argc) {
            rows_path = argv[++i];
        } else if (arg == "--fast") {
            timing.valid_percent = 100;
            timing.row_wait_max = 0;
            timing.long_stall_percent = 0;
            timing.ready_percent = 100;
        }
#ifdef CORE_TRACE
        else if (arg == "--vcd" && i + 2 < argc) {
            trace_path = argv[++i];
            trace_cycles = std::strtoull(argv[++i], nullptr, 0);
        }
#endif
        else {
            std::fprintf(stderr, "usage: %s [--seed N] [--quick | --directed] [--slow | --fast] [--rows FILE]\n",
                         argv[0]);
            return 2;
        }
    }

    std::printf("core testbench: ACTIVE_LINES %d, seed %u%s%s\n", kLines, seed, quick ? ", quick" : "",
                timing.valid_percent < 80 ? ", slow ports" : timing.valid_percent == 100 ? ", fast ports" : "");
    Test test(seed, timing);
#ifdef CORE_TRACE
    if (!trace_path.empty())
        test.bench().open_trace(trace_path.c_str(), trace_cycles);
#endif
    if (!rows_path.empty() && !(test.bench().rows_log = std::fopen(rows_path.c_str(), "w"))) {
        std::fprintf(stderr, "cannot write %s\n", rows_path.c_str());
        return 2;
    }
    if (directed)
        test.run_directed_only();
    else
        test.run(quick);
    test.finish();
    if (test.bench().rows_log)
        std::fclose(test.bench().rows_log);
    std::printf("%d passed, %d failed\n", test.tally().passed, test.tally().failed);
    return test.tally().failed == 0 && test.tally().passed > 0 ? 0 : 1;
}
