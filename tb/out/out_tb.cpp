#include <algorithm>
#include <array>
#include <cinttypes>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <limits>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vout_top.h"
#include "flowmodel.h"
#include "verilated.h"

namespace {

// TIMING OF THE INTERFACE
constexpr int kActiveLines = TB_ACTIVE_LINES;
constexpr int64_t kOutputDelay = TB_OUTPUT_DELAY;
constexpr int64_t kFreeRunPeriod = TB_FREE_RUN_PERIOD;

constexpr int kLine = 1400;
constexpr int kActiveClocks = 1280;
constexpr int kHsyncFirst = 1300;
constexpr int kHsyncLast = 1339;
constexpr int kLeadLines = 4;
constexpr int kVsyncLines = 2;
constexpr int kFrameLines = kActiveLines + kLeadLines;
constexpr int64_t kFrameClocks = int64_t(kFrameLines) * kLine;
constexpr int64_t kLockLead = kOutputDelay - kLeadLines * kLine;

constexpr int kTiles = 4;
constexpr int kStripe = 320;
constexpr int kSlots = 16;

// CLOCKS, in picoseconds
constexpr int64_t kOutPeriod = 20833;
constexpr int64_t kCorePeriod = 11111;
constexpr int64_t kCorePhase = 3700;

// Upper bounds of the crossing delays seen from the pins. A line whose check falls
// inside one of these windows may go either way.
constexpr int64_t kOpenLatency = 3'000'000;
constexpr int64_t kCloseLatency = 1'000'000;
constexpr int64_t kRowLatency = 1'000'000;
constexpr int kCheckLead = 3;                 // line check before its first DE clock, out clocks
constexpr int kEventSlack = 8;                // frame end to counter update, out clocks

constexpr int64_t kNever = std::numeric_limits<int64_t>::max() / 4;

// A slow ctrl for the planted fault of the shortest pass gap: the clocks a "none" word waits
// before it is taken (--none-wait), 0 for the ctrl of the design.
int64_t none_wait = 0;

std::string format(const char* pattern, ...)
{
    va_list args;
    va_start(args, pattern);
    char buffer[512];
    vsnprintf(buffer, sizeof buffer, pattern, args);
    va_end(args);
    return buffer;
}

inline uint64_t low_mask(int width) { return width >= 64 ? ~0ull : (1ull << width) - 1; }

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

// RESULT ENTRIES
// Every entry names its frame, tile, row and column, and its confidence is never 0.
uint32_t entry_of(uint16_t frame, int tile, int row, int col)
{
    uint32_t value = uint32_t(frame) * 0x9E3779B1u ^ uint32_t(tile) * 0x85EBCA6Bu ^ uint32_t(row) * 0xC2B2AE35u
                     ^ uint32_t(col) * 0x27D4EB2Fu;
    value ^= value >> 15;
    value *= 0x2C1B3C6Du;
    value ^= value >> 12;
    const uint32_t confidence = 1 + (value >> 20) % 7;
    return (confidence << 15) | (value & 0x7fff);
}

// SCENARIO
enum class Order { Trailing, Leading, Shuffled };

struct Trigger {
    int64_t tick;
    uint16_t frame;
};

struct Pass {
    int64_t tick;                  // level-0 start, out clocks
    uint16_t frame;                // frame number given to the pass
    int pace = 6;                  // core clocks per result per tile
    int rows_per_group = 2;
    Order order = Order::Trailing;
    int stall_row = -1;            // group holding this row waits stall_core clocks
    int stall_tile = -1;           // -1 stalls every tile
    int64_t stall_core = 0;
    int64_t finish_by = -1;        // out clock by which every row must be written
    bool reaches_level0 = true;    // false: the search is stopped in level 1
};

struct Pulse {
    int64_t tick;
    int64_t length;
};

struct Expect {
    int valid = -1;
    int invalid = -1;
    int ignored = -1;
    int free_frames = -1;
    int late_min = -1;
    int late_max = -1;
    int snapshots = -1;
};

// An out reset placed against the snapshot words of the n-th statistics pass that sends
// any. With before_take the word is offered and held back until the reset, otherwise the
// reset starts delay clocks after the word is taken.
struct PassReset {
    int pass;
    int word;
    bool before_take;
    int64_t delay;
    int64_t length;
};

struct Case {
    std::string name;
    int64_t end_tick = 0;
    std::vector<Trigger> triggers;
    std::vector<Pass> passes;
    std::vector<Pulse> out_resets;     // out clocks
    std::vector<Pulse> core_resets;    // start in out clocks, length in core clocks
    std::vector<Pulse> power_resets;   // out clocks, RESET_N as core and out see it
    std::vector<std::pair<int64_t, bool>> enable_changes;
    std::vector<PassReset> pass_resets;
    int64_t cut_gap = -1;              // free-running frame end to the first active clock after it
    Expect expect;
};

// FAKE SEARCH TILES
struct PassRecord {
    uint16_t frame;
    int64_t start_ps;
    int64_t closed_ps = kNever;
    std::vector<int64_t> row_done_ps;              // last entry of the row in all four tiles
    std::vector<std::array<int, kTiles>> entries;
};

class CoreSide {
public:
    CoreSide(const Case& scenario, uint32_t seed) : scenario_(scenario), random_(seed)
    {
        for (const Pass& pass : scenario.passes)
            pending_.push_back(pass);
        std::sort(pending_.begin(), pending_.end(), [](const Pass& a, const Pass& b) { return a.tick < b.tick; });
    }

    std::vector<PassRecord> records;
    std::vector<std::string> errors;

    // Called before every core clock edge with the time of that edge.
    void drive(Vout_top& top, int64_t now_ps, int64_t core_tick)
    {
        top.core_start = 0;
        top.core_res_valid = 0;

        // CORE RESET
        bool in_reset = false;
        for (const Pulse& pulse : scenario_.core_resets) {
            const int64_t first = pulse.tick * kOutPeriod;
            const int64_t last = first + pulse.length * kCorePeriod;
            if (now_ps >= first && now_ps < last)
                in_reset = true;
        }
        for (const Pulse& pulse : scenario_.power_resets)
            if (now_ps >= pulse.tick * kOutPeriod && now_ps < (pulse.tick + pulse.length) * kOutPeriod)
                in_reset = true;
        // The rows written so far stay with the output until the next level-0 pass.
        top.core_rst = in_reset || core_tick < 4;
        if (top.core_rst) {
            active_ = false;
            return;
        }

        // ABORT AT THE NEXT TRIGGER
        for (const Trigger& trigger : scenario_.triggers) {
            const int64_t at = trigger.tick * kOutPeriod;
            if (at > last_seen_ps_ && at <= now_ps)
                active_ = false;
        }
        last_seen_ps_ = now_ps;

        // LEVEL STARTS
        if (!pending_.empty()) {
            const int64_t start_ps = pending_.front().tick * kOutPeriod;
            const int64_t level2_ps = start_ps - 400 * kCorePeriod;
            const int64_t level1_ps = start_ps - 200 * kCorePeriod;
            if (stage_ == 0 && now_ps >= level2_ps) {
                start_level(top, 2, pending_.front().frame);
                stage_ = 1;
                credit_check_tick_ = core_tick + 20;
                return;
            }
            if (stage_ == 1 && now_ps >= level1_ps) {
                start_level(top, 1, pending_.front().frame);
                stage_ = 2;
                credit_check_tick_ = core_tick + 20;
                if (!pending_.front().reaches_level0) {
                    pending_.pop_front();
                    stage_ = 0;
                }
                return;
            }
            if (stage_ == 2 && now_ps >= start_ps) {
                begin_pass(top, pending_.front(), now_ps);
                pending_.pop_front();
                stage_ = 0;
                return;
            }
        }
        if (core_tick == credit_check_tick_ && top.core_row_credit != 1023)
            errors.push_back(format("row credit %u during a level-1 or level-2 pass, expected 1023",
                                    unsigned(top.core_row_credit)));

        // RESULTS
        if (!active_)
            return;
        const int credit = top.core_row_credit;
        for (int tile = 0; tile < kTiles; ++tile) {
            Tile& state = tiles_[tile];
            if (state.queue_index == state.queue.size()) {
                if (!next_group(state, tile, credit, core_tick))
                    continue;
            }
            if (core_tick < state.next_tick)
                continue;
            const auto [row, col] = state.queue[state.queue_index++];
            state.next_tick = core_tick + pass_.pace;
            set_bits(top.core_res_valid, tile, 1, 1);
            set_bits(top.core_res_row, 10 * tile, 10, row);
            set_bits(top.core_res_col, 9 * tile, 9, col);
            set_bits(top.core_res_entry, 18 * tile, 18, entry_of(pass_.frame, tile, row, col));
            PassRecord& record = records.back();
            if (++record.entries[row][tile] == kStripe) {
                bool all = true;
                for (int other = 0; other < kTiles; ++other)
                    all = all && record.entries[row][other] == kStripe;
                if (all)
                    record.row_done_ps[row] = now_ps;
            }
        }
    }

    // Checked once the case has run.
    void check_finished(int64_t now_tick)
    {
        size_t index = 0;
        for (const Pass& pass : scenario_.passes) {
            ++index;
            if (pass.finish_by < 0 || pass.finish_by > now_tick)
                continue;
            const PassRecord* record = nullptr;
            for (const PassRecord& candidate : records)
                if (candidate.start_ps / kOutPeriod >= pass.tick - 1 && candidate.start_ps / kOutPeriod <= pass.tick + 2)
                    record = &candidate;
            if (!record) {
                errors.push_back(format("pass %zu never started", index));
                continue;
            }
            int missing = 0;
            for (int row = 0; row < kActiveLines; ++row)
                if (record->row_done_ps[row] > pass.finish_by * kOutPeriod)
                    ++missing;
            if (missing)
                errors.push_back(format("pass %zu of frame %u: %d rows not written by clock %" PRId64
                                        ", the output held the search back",
                                        index, unsigned(pass.frame), missing, pass.finish_by));
        }
    }

    void close_all(int64_t now_ps)
    {
        for (PassRecord& record : records)
            if (record.closed_ps > now_ps)
                record.closed_ps = now_ps;
    }

private:
    struct Tile {
        std::vector<std::pair<int, int>> queue;
        size_t queue_index = 0;
        int next_row = 0;
        int64_t next_tick = 0;
        bool stalled = false;
    };

    void start_level(Vout_top& top, int level, uint16_t frame)
    {
        top.core_start = 1;
        top.core_level = level;
        top.core_frame = frame;
        active_ = false;
    }

    void begin_pass(Vout_top& top, const Pass& pass, int64_t now_ps)
    {
        start_level(top, 0, pass.frame);
        close_all(now_ps);
        pass_ = pass;
        active_ = true;
        PassRecord record;
        record.frame = pass.frame;
        record.start_ps = now_ps;
        record.row_done_ps.assign(kActiveLines, kNever);
        record.entries.assign(kActiveLines, std::array<int, kTiles>{});
        records.push_back(std::move(record));
        for (Tile& tile : tiles_)
            tile = Tile{};
    }

    bool next_group(Tile& state, int tile, int credit, int64_t core_tick)
    {
        const int first = state.next_row;
        if (first >= kActiveLines)
            return false;
        const int last = std::min(first + pass_.rows_per_group, kActiveLines) - 1;
        if (credit <= last)
            return false;
        if (!state.stalled && pass_.stall_row >= first && pass_.stall_row <= last
            && (pass_.stall_tile < 0 || pass_.stall_tile == tile)) {
            state.stalled = true;
            state.next_tick = core_tick + pass_.stall_core;
        }
        const int rows = last - first + 1;
        constexpr int kLag = 24;
        state.queue.clear();
        state.queue_index = 0;
        for (int step = 0; step < kStripe + kLag * rows; ++step)
            for (int index = 0; index < rows; ++index) {
                const int delay = pass_.order == Order::Leading ? (rows - 1 - index) * kLag : index * kLag;
                const int col = step - delay;
                if (col >= 0 && col < kStripe)
                    state.queue.emplace_back(first + index, col);
            }
        if (pass_.order == Order::Shuffled)
            std::shuffle(state.queue.begin(), state.queue.end(), random_);
        state.next_row = last + 1;
        return true;
    }

    const Case& scenario_;
    std::mt19937 random_;
    std::deque<Pass> pending_;
    Pass pass_;
    bool active_ = false;
    int stage_ = 0;
    int64_t credit_check_tick_ = -1;
    int64_t last_seen_ps_ = -1;
    Tile tiles_[kTiles];
};

// VIDEO SINK
// The schedule of frames is rebuilt here from the interface rules, clock by clock,
// and every pin is compared with it.
class VideoSink {
public:
    VideoSink(const Case& scenario, CoreSide& core) : scenario_(scenario), core_(core) {}

    std::vector<std::string> errors;
    int valid_frames = 0;
    int invalid_frames = 0;
    int free_frames = 0;
    int ignored = 0;
    int late_min = 0;
    int late_max = 0;
    std::vector<std::pair<uint16_t, int64_t>> valid_ends;   // frame number, clock
    std::vector<int64_t> cut_gaps;

    void fail(int64_t tick, const std::string& text)
    {
        if (errors.size() < 20)
            errors.push_back(format("clock %" PRId64 ": ", tick) + text);
        else if (errors.size() == 20)
            errors.push_back("further errors suppressed");
    }

    // Called after every out clock edge. reset is the out reset applied at this edge.
    void observe(const Vout_top& top, int64_t n, bool reset, bool trigger, uint16_t trigger_frame, bool enable)
    {
        enable_history_.push_back(enable);
        check_statistics_strobe(top, n);
        count_events(top);

        if (reset) {
            on_reset(top, n);
            return;
        }
        if (release_tick_ < 0)
            release_tick_ = n;
        in_reset_ = false;

        // FRAME ENDS
        if (kind_ != Kind::Idle && !cutting_ && n == anchor_ + kFrameClocks)
            end_frame(n);
        if (cutting_ && n == switch_tick_) {
            end_frame(n);
            cut_end_ = n;
            begin_frame(Kind::Locked, cut_anchor_, cut_frame_, n, true);
            joined_h_ = n - cut_anchor_;
            cutting_ = false;
        }

        // TRIGGERS
        if (trigger) {
            const int64_t new_anchor = n + kLockLead;
            if (pending_ || new_anchor < busy_end_) {
                ++ignored;
                counter_checks_.push_back({n + kEventSlack, false});
            } else {
                pending_ = true;
                pending_anchor_ = new_anchor;
                pending_frame_ = trigger_frame;
                busy_end_ = new_anchor + kFrameClocks;
                trigger_ticks_.push_back({trigger_frame, n});
            }
        }

        // LOCK
        if (pending_ && n == pending_anchor_) {
            pending_ = false;
            last_start_ = n;
            timer_known_ = true;
            if (kind_ == Kind::Locked)
                fail(n, "a locked frame is due while another is active");
            const int64_t h = (n - anchor_) % kLine;
            if (kind_ == Kind::Free && h != 0) {
                cutting_ = true;
                switch_tick_ = n + kLine - h;
                cut_anchor_ = n;
                cut_frame_ = pending_frame_;
            } else {
                if (kind_ == Kind::Free)
                    end_frame(n);
                begin_frame(Kind::Locked, n, pending_frame_, n, false);
            }
        }

        // FREE RUN
        if (kind_ == Kind::Idle && !cutting_) {
            if (timer_known_ && n >= last_start_ + kFreeRunPeriod) {
                begin_frame(Kind::Free, n, 0, n, false);
                last_start_ = n;
            } else if (!timer_known_) {
                const int64_t earliest = release_tick_ + kFreeRunPeriod - 2;
                const int64_t latest = release_tick_ + kFreeRunPeriod + 6;
                if (n >= earliest && n <= latest && top.flow_vsync) {
                    begin_frame(Kind::Free, n, 0, n, false);
                    last_start_ = n;
                    timer_known_ = true;
                } else if (n > latest) {
                    fail(n, "no free-running frame after the out reset");
                    timer_known_ = true;
                    last_start_ = n;
                }
            }
        }

        compare_pins(top, n);
        check_counters(top, n);
    }

    // RESET_N clears the statistics, so the counts start again.
    void clear_statistics()
    {
        valid_frames = invalid_frames = ignored = late_min = late_max = 0;
        expected_textured_ = 0;
        irq_valid_ = irq_invalid_ = irq_ignored_ = 0;
        have_words_ = false;
    }

    void finish(const Vout_top& top, int64_t n)
    {
        check_counters(top, n, true);
        if (scenario_.expect.valid >= 0 && valid_frames != scenario_.expect.valid)
            fail(n, format("%d valid frames in the schedule, the case expects %d", valid_frames,
                           scenario_.expect.valid));
        if (scenario_.expect.invalid >= 0 && invalid_frames != scenario_.expect.invalid)
            fail(n, format("%d invalid frames in the schedule, the case expects %d", invalid_frames,
                           scenario_.expect.invalid));
        if (scenario_.expect.ignored >= 0 && ignored != scenario_.expect.ignored)
            fail(n, format("%d ignored triggers in the schedule, the case expects %d", ignored,
                           scenario_.expect.ignored));
        if (scenario_.expect.free_frames >= 0 && free_frames != scenario_.expect.free_frames)
            fail(n, format("%d free-running frames in the schedule, the case expects %d", free_frames,
                           scenario_.expect.free_frames));
        if (scenario_.expect.late_min >= 0 && int(top.stat_late_lines) < scenario_.expect.late_min)
            fail(n, format("LATE_LINES %u, the case expects at least %d", unsigned(top.stat_late_lines),
                           scenario_.expect.late_min));
        if (scenario_.expect.late_max >= 0 && int(top.stat_late_lines) > scenario_.expect.late_max)
            fail(n, format("LATE_LINES %u, the case expects at most %d", unsigned(top.stat_late_lines),
                           scenario_.expect.late_max));
        if (locked_frames_ > 0 && measured_locks_ == 0)
            fail(n, "no trigger-to-DE delay was measured");
    }

private:
    enum class Kind { Idle, Locked, Free };

    struct Line {
        bool open = false;
        int row = 0;
        int64_t start = 0;
        bool valid_at_start = false;
        bool valid_steady = true;
        int de_clocks = 0;
        int matches = 0;
        int zeros = 0;
        int textured = 0;
        bool reported = false;
    };

    void on_reset(const Vout_top& top, int64_t n)
    {
        if (top.flow_d || top.flow_de || top.flow_hsync || top.flow_vsync || top.flow_frame_valid)
            fail(n, "flow outputs not low during the out reset");
        if (!in_reset_) {
            in_reset_ = true;
            core_.close_all(n * kOutPeriod);
        }
        if (line_.open && !line_.reported && kind_ == Kind::Locked)
            ++late_max;
        kind_ = Kind::Idle;
        cutting_ = false;
        pending_ = false;
        have_previous_start_ = false;
        cut_end_ = -1;
        busy_end_ = std::numeric_limits<int64_t>::min();
        grid_known_ = false;
        timer_known_ = false;
        release_tick_ = -1;
        line_ = Line{};
        last_vsync_ = false;
        last_de_ = false;
        last_hsync_ = false;
        pending_measure_.clear();
    }

    void begin_frame(Kind kind, int64_t anchor, uint16_t frame, int64_t n, bool joined)
    {
        kind_ = kind;
        anchor_ = anchor;
        frame_ = frame;
        frame_ok_ = true;
        frame_textured_ = 0;
        frame_lines_ = 0;
        joined_ = joined;
        grid_known_ = true;
        origin_ = anchor;
        line_ = Line{};
        // ENABLE is taken a few clocks ahead of the pins.
        const int64_t taken = n - kCheckLead;
        enable_at_start_ = taken >= 0 && taken < int64_t(enable_history_.size()) ? enable_history_[taken] : true;
        for (int64_t around = taken - 10; around <= taken + 10; ++around)
            if (around > 0 && around < int64_t(enable_history_.size())
                && enable_history_[around] != enable_history_[around - 1])
                fail(n, "scenario changes ENABLE next to a frame start");
        if (kind == Kind::Free) {
            ++free_frames;
            if (have_previous_start_ && anchor - previous_start_ != kFreeRunPeriod)
                fail(n, format("free-running frame %" PRId64 " clocks after the previous frame start, expected %" PRId64,
                               anchor - previous_start_, kFreeRunPeriod));
        }
        previous_start_ = anchor;
        have_previous_start_ = true;
        if (kind == Kind::Locked) {
            pending_measure_.push_back({frame, anchor});
            ++locked_frames_;
        }
    }

    void end_frame(int64_t n)
    {
        if (kind_ == Kind::Locked) {
            if (frame_lines_ != kActiveLines)
                fail(n, format("locked frame %u sent %d active lines", unsigned(frame_), frame_lines_));
            if (frame_ok_) {
                ++valid_frames;
                valid_ends.push_back({frame_, n});
                expected_textured_ = frame_textured_;
                expected_last_valid_ = frame_;
            } else {
                ++invalid_frames;
            }
        } else if (kind_ == Kind::Free) {
            ++invalid_frames;
        }
        kind_ = Kind::Idle;
        counter_checks_.push_back({n + kEventSlack, true});
    }

    void compare_pins(const Vout_top& top, int64_t n)
    {
        // EXPECTED PINS
        bool vsync = false, de = false, hsync = false, frame_line = false;
        int64_t h = -1;
        int line = -1;
        if (kind_ != Kind::Idle) {
            const int64_t since = n - anchor_;
            h = since % kLine;
            line = int(since / kLine);
            vsync = line < kVsyncLines;
            de = line >= kLeadLines && h < kActiveClocks;
            frame_line = line >= kLeadLines;
        } else if (grid_known_) {
            h = ((n - origin_) % kLine + kLine) % kLine;
        }

        // A line cut by a frame start before the end of its pulse, or joined
        // after the pulse began, carries no HSYNC.
        bool hsync_known = true;
        if (h >= 0) {
            hsync = h >= kHsyncFirst && h <= kHsyncLast;
            if (hsync && kind_ == Kind::Idle) {
                const int64_t pulse_end = n + (kHsyncLast - h);
                if (pending_ && pending_anchor_ <= pulse_end)
                    hsync = false;
                if (timer_known_ && last_start_ + kFreeRunPeriod <= pulse_end)
                    hsync = false;
                if (!timer_known_ && release_tick_ >= 0 && pulse_end >= release_tick_ + kFreeRunPeriod - 4)
                    hsync_known = false;
            }
            if (hsync && kind_ == Kind::Locked && joined_ && line == 0 && joined_h_ > kHsyncFirst)
                hsync = false;
            if (hsync_known && bool(top.flow_hsync) != hsync)
                fail(n, format("FLOW_HSYNC %d at line clock %" PRId64, int(top.flow_hsync), h));
        } else if (top.flow_hsync && !last_hsync_) {
            grid_known_ = true;
            origin_ = n - kHsyncFirst;
        }
        if (bool(top.flow_vsync) != vsync)
            fail(n, format("FLOW_VSYNC %d, expected %d", int(top.flow_vsync), int(vsync)));
        if (bool(top.flow_de) != de)
            fail(n, format("FLOW_DE %d, expected %d (line %d, clock %" PRId64 ")", int(top.flow_de), int(de), line, h));
        if (!top.flow_de && top.flow_d)
            fail(n, "FLOW_D not zero outside DE");

        // EXPLICIT MEASUREMENTS
        if (top.flow_vsync && !last_vsync_)
            vsync_rise_ = n;
        if (!top.flow_vsync && last_vsync_ && vsync_rise_ >= 0 && !joined_ && n - vsync_rise_ != kVsyncLines * kLine)
            fail(n, format("VSYNC high for %" PRId64 " clocks", n - vsync_rise_));
        if (top.flow_de && !last_de_) {
            de_rise_ = n;
            if (joined_ && line == kLeadLines && cut_end_ >= 0) {
                cut_gaps.push_back(n - cut_end_);
                cut_end_ = -1;
            }
            if (kind_ == Kind::Locked && line == kLeadLines && !pending_measure_.empty()) {
                const auto [frame, anchor] = pending_measure_.front();
                pending_measure_.pop_front();
                for (const auto& [trigger_frame, trigger_tick] : trigger_ticks_)
                    if (trigger_frame == frame && trigger_tick + kLockLead == anchor) {
                        ++measured_locks_;
                        if (n - trigger_tick != kOutputDelay)
                            fail(n, format("first active line %" PRId64 " clocks after the trigger, expected %" PRId64,
                                           n - trigger_tick, kOutputDelay));
                    }
            }
        }
        if (!top.flow_de && last_de_ && n - de_rise_ != kActiveClocks)
            fail(n, format("DE high for %" PRId64 " clocks", n - de_rise_));
        if (top.flow_hsync && !last_hsync_)
            hsync_rise_ = n;
        if (!top.flow_hsync && last_hsync_ && hsync_rise_ >= 0 && n - hsync_rise_ != kHsyncLast - kHsyncFirst + 1)
            fail(n, format("HSYNC high for %" PRId64 " clocks", n - hsync_rise_));
        last_vsync_ = top.flow_vsync;
        last_de_ = top.flow_de;
        last_hsync_ = top.flow_hsync;

        // FRAME VALID AND STATUS
        const bool locked_active = kind_ == Kind::Locked && frame_line;
        if (!locked_active && top.flow_frame_valid)
            fail(n, "FLOW_FRAME_VALID high outside the active lines of a locked frame");
        if (kind_ != Kind::Idle && frame_line && h == kLine / 2) {
            const bool locked = kind_ == Kind::Locked;
            if (bool(top.status_output_locked) != locked)
                fail(n, format("OUTPUT_LOCKED %d during a %s frame", int(top.status_output_locked),
                               locked ? "locked" : "free-running"));
        }

        // LINE CONTENT
        if (kind_ == Kind::Idle || !frame_line)
            return;
        if (h == 0) {
            line_ = Line{};
            line_.open = true;
            line_.row = line - kLeadLines;
            line_.start = n;
            line_.valid_at_start = top.flow_frame_valid;
            ++frame_lines_;
        }
        if (!line_.open)
            return;
        if (bool(top.flow_frame_valid) != line_.valid_at_start)
            line_.valid_steady = false;
        if (de) {
            const int x = int(h);
            const uint32_t expected = entry_of(frame_, x / kStripe, line_.row, x % kStripe);
            if (top.flow_d == expected) {
                ++line_.matches;
                if ((expected >> 15) >= 2)
                    ++line_.textured;
            } else if (top.flow_d == 0) {
                ++line_.zeros;
            }
        }
        if (h == kActiveClocks - 1) {
            judge_line(n);
            line_.reported = true;
        }
        if (h == kLine - 1 && !line_.valid_steady)
            fail(n, format("FLOW_FRAME_VALID changed inside line %d", line_.row));
    }

    void judge_line(int64_t n)
    {
        const bool data = line_.matches == kActiveClocks;
        const bool zero = line_.zeros == kActiveClocks;
        const int row = line_.row;
        if (!data && !zero) {
            fail(n, format("frame %u row %d: %d words match, %d zero, %d wrong", unsigned(frame_), row, line_.matches,
                           line_.zeros, kActiveClocks - line_.matches - line_.zeros));
            frame_ok_ = false;
            return;
        }
        if (kind_ == Kind::Free) {
            if (!zero)
                fail(n, "a free-running line carries data");
            if (line_.valid_at_start)
                fail(n, "FLOW_FRAME_VALID high in a free-running frame");
            return;
        }

        // What the search allowed at the moment of the check. A line is late once its
        // frame's level-0 pass has opened, also after the next pass has closed it.
        const int64_t check_ps = (line_.start - kCheckLead) * kOutPeriod;
        bool sure_open = false, maybe_open = false, sure_opened = false, maybe_opened = false;
        int64_t sure_done = kNever, maybe_done = kNever;
        for (const PassRecord& record : core_.records) {
            if (record.frame != frame_)
                continue;
            sure_opened = sure_opened || record.start_ps + kOpenLatency < check_ps;
            maybe_opened = maybe_opened || record.start_ps < check_ps;
            const bool open_sure = record.start_ps + kOpenLatency < check_ps && record.closed_ps > check_ps;
            const bool open_maybe = record.start_ps < check_ps && record.closed_ps + kCloseLatency > check_ps;
            if (open_sure) {
                sure_open = true;
                sure_done = record.row_done_ps[row];
            }
            if (open_maybe) {
                maybe_open = true;
                maybe_done = std::min(maybe_done, record.row_done_ps[row]);
            }
        }
        const bool sure_ready = sure_open && sure_done + kRowLatency < check_ps;
        const bool maybe_ready = maybe_open && maybe_done <= check_ps;
        const bool must_data = enable_at_start_ && frame_ok_ && sure_ready;
        const bool may_data = enable_at_start_ && frame_ok_ && maybe_ready;
        if (enable_at_start_ && sure_opened && !maybe_ready)
            ++late_min, ++late_max;
        else if (enable_at_start_ && maybe_opened && !sure_ready)
            ++late_max;

        if (data) {
            if (!may_data)
                fail(n, format("frame %u row %d sent with data, the row was not ready", unsigned(frame_), row));
            if (!line_.valid_at_start)
                fail(n, format("frame %u row %d has data and FLOW_FRAME_VALID low", unsigned(frame_), row));
            frame_textured_ += line_.textured;
        } else {
            if (must_data)
                fail(n, format("frame %u row %d sent as zeros, the row was ready", unsigned(frame_), row));
            if (line_.valid_at_start)
                fail(n, format("frame %u row %d is zero and FLOW_FRAME_VALID high", unsigned(frame_), row));
            frame_ok_ = false;
        }
    }

    void count_events(const Vout_top& top)
    {
        irq_valid_ += top.irq_frame_valid_sent;
        irq_invalid_ += top.irq_frame_invalid_sent;
        irq_ignored_ += top.irq_trigger_ignored;
    }

    void check_statistics_strobe(const Vout_top& top, int64_t n)
    {
        const uint32_t words[5] = {top.stat_frames_valid, top.stat_frames_invalid, top.stat_late_lines,
                                   top.stat_textured_count, top.stat_triggers_ignored};
        bool changed = false;
        for (int index = 0; index < 5; ++index) {
            changed = changed || (have_words_ && words[index] != words_[index]);
            words_[index] = words[index];
        }
        if (have_words_ && bool(top.stat_changed) != changed)
            fail(n, format("stat_changed %d while the words %s", int(top.stat_changed),
                           changed ? "changed" : "did not change"));
        have_words_ = true;
    }

    void check_counters(const Vout_top& top, int64_t n, bool final = false)
    {
        if (!final && (counter_checks_.empty() || counter_checks_.front().first != n))
            return;
        bool with_late = final;
        while (!counter_checks_.empty() && counter_checks_.front().first <= n) {
            with_late = with_late || counter_checks_.front().second;
            counter_checks_.pop_front();
        }
        if (top.stat_frames_valid != uint32_t(valid_frames))
            fail(n, format("FRAMES_VALID %u, expected %d", unsigned(top.stat_frames_valid), valid_frames));
        if (top.stat_frames_invalid != uint32_t(invalid_frames))
            fail(n, format("FRAMES_INVALID %u, expected %d", unsigned(top.stat_frames_invalid), invalid_frames));
        if (top.stat_triggers_ignored != uint32_t(ignored))
            fail(n, format("TRIGGERS_IGNORED %u, expected %d", unsigned(top.stat_triggers_ignored), ignored));
        if (valid_frames > 0 && top.stat_textured_count != uint32_t(expected_textured_))
            fail(n, format("TEXTURED_COUNT %u, expected %d", unsigned(top.stat_textured_count), expected_textured_));
        if (top.stat_last_valid_frame != expected_last_valid_)
            fail(n, format("LAST_VALID_FRAME 0x%x, expected 0x%x", unsigned(top.stat_last_valid_frame),
                           unsigned(expected_last_valid_)));
        if (with_late && (int(top.stat_late_lines) < late_min || int(top.stat_late_lines) > late_max))
            fail(n, format("LATE_LINES %u, expected %d to %d", unsigned(top.stat_late_lines), late_min, late_max));
        if (irq_valid_ != valid_frames || irq_invalid_ != invalid_frames || irq_ignored_ != ignored)
            fail(n, format("IRQ pulses valid %d invalid %d ignored %d, expected %d %d %d", irq_valid_, irq_invalid_,
                           irq_ignored_, valid_frames, invalid_frames, ignored));
    }

    const Case& scenario_;
    CoreSide& core_;

    Kind kind_ = Kind::Idle;
    int64_t anchor_ = 0;
    uint16_t frame_ = 0;
    bool frame_ok_ = false;
    bool enable_at_start_ = true;
    int frame_textured_ = 0;
    int frame_lines_ = 0;
    int expected_textured_ = 0;
    uint16_t expected_last_valid_ = 0xffff;   // none before the first valid frame
    bool joined_ = false;
    int64_t joined_h_ = 0;
    bool grid_known_ = false;
    int64_t origin_ = 0;

    bool pending_ = false;
    int64_t pending_anchor_ = 0;
    uint16_t pending_frame_ = 0;
    int64_t busy_end_ = std::numeric_limits<int64_t>::min();
    bool cutting_ = false;
    int64_t switch_tick_ = 0;
    int64_t cut_end_ = -1;
    int64_t cut_anchor_ = 0;
    uint16_t cut_frame_ = 0;

    int64_t last_start_ = 0;
    bool timer_known_ = false;
    int64_t release_tick_ = -1;
    bool in_reset_ = false;

    int64_t previous_start_ = -1;
    bool have_previous_start_ = false;
    int locked_frames_ = 0;

    Line line_;
    std::vector<bool> enable_history_;
    std::deque<std::pair<int64_t, bool>> counter_checks_;   // clock, with LATE_LINES
    std::deque<std::pair<uint16_t, int64_t>> pending_measure_;
    std::vector<std::pair<uint16_t, int64_t>> trigger_ticks_;
    int measured_locks_ = 0;

    bool last_vsync_ = false, last_de_ = false, last_hsync_ = false;
    int64_t vsync_rise_ = -1, de_rise_ = -1, hsync_rise_ = -1;

    uint32_t words_[5] = {};
    bool have_words_ = false;
    int irq_valid_ = 0, irq_invalid_ = 0, irq_ignored_ = 0;
};

// STATISTICS HOST
// Takes the snapshot words as ctrl does: word 0 opens a block, only the next index is taken,
// and a gap, a "none" word or any other word drops the block. Word 28 of an unbroken block
// publishes. Ready follows each take after a handshake round trip.
class StatsHost {
public:
    static constexpr int kWords = 29;
    static constexpr int kRoundTrip = 6;      // out clocks, above the three ctrl and four out cycles
    static constexpr int kThreshold = 4;

    struct Publication {
        uint16_t frame;
        int64_t tick;
        std::array<uint32_t, kWords> words;
    };

    explicit StatsHost(const Case& scenario) : scenario_(scenario) {}

    std::vector<Publication> publications;
    std::vector<int64_t> none_ticks;
    std::vector<std::string> errors;
    int blocks = 0;

    // Ready for the next out edge, and an out reset that a pass reset asks to start there.
    // With none_wait set, a word is taken only once it has been seen offered, and a "none"
    // word only none_wait clocks after it was first offered.
    bool ready(int64_t n) const
    {
        if (n < ready_from_ || holding_)
            return false;
        if (none_wait == 0)
            return true;
        return waiting_since_ >= 0 && (!waiting_none_ || n >= waiting_since_ + none_wait);
    }
    bool reset_due(int64_t n) const { return n >= reset_from_ && n < reset_from_ + reset_length_; }

    // Called after every out clock edge with the handshake as it was at that edge.
    void observe(bool valid, bool taken, uint64_t word, bool reset, int64_t n)
    {
        if (reset && !last_reset_) {
            reset_ticks_.push_back(n);
            if (holding_ && offered_ != held_word_)
                errors.push_back(format("out reset at clock %" PRId64 " meant to come while word %d is offered, "
                                        "which is not", n, held_word_));
        }
        last_reset_ = reset;
        offered_ = valid && !taken && !((word >> 40) & 1) ? int((word >> 32) & 0xff) : -1;
        if (!valid || taken || reset) {
            waiting_since_ = -1;
        } else if (waiting_since_ < 0) {
            waiting_since_ = n;
            waiting_none_ = (word >> 40) & 1;
        }
        if (holding_ && reset_due(n))
            holding_ = false;
        if (!taken)
            return;
        ready_from_ = n + kRoundTrip;
        const bool none = (word >> 40) & 1;
        const int index = int((word >> 32) & 0xff);
        const uint32_t value = uint32_t(word);
        if (none) {
            none_ticks.push_back(n);
            expected_ = -1;
            return;
        }
        if (index == 0) {
            expected_ = 1;
            block_[0] = value;
            ++blocks;
        } else if (expected_ == index) {
            block_[size_t(index)] = value;
            ++expected_;
        } else {
            expected_ = -1;
            return;
        }
        if (index == kWords - 1) {
            publications.push_back({uint16_t(block_[0]), n, block_});
            expected_ = -1;
        }
        for (const PassReset& planned : scenario_.pass_resets) {
            if (planned.pass != blocks - 1)
                continue;
            if (!planned.before_take && planned.word == index)
                schedule_reset(n + planned.delay, planned.length);
            if (planned.before_take && planned.word == index + 1) {
                holding_ = true;
                held_word_ = planned.word;
                schedule_reset(n + kRoundTrip + 2, planned.length);
            }
        }
    }

    // Every valid frame publishes its snapshot, unless an out reset came before its word 28 was
    // taken, and nothing else publishes. Every out reset is followed by a "none" word before
    // the earliest frame start after it, a locked frame from a trigger in its first clock.
    void check(const std::vector<std::pair<uint16_t, int64_t>>& valid_ends, int64_t end_tick)
    {
        size_t next = 0;
        for (const auto& [frame, tick] : valid_ends) {
            if (tick + 1000 > end_tick)
                continue;
            const Publication* found = nullptr;
            for (; next < publications.size() && publications[next].tick < tick; ++next)
                errors.push_back(format("snapshot of frame %u published at clock %" PRId64 " after an out reset "
                                        "or with no valid frame before it",
                                        unsigned(publications[next].frame), publications[next].tick));
            if (next < publications.size() && publications[next].frame == frame && !reset_between(tick, publications[next].tick))
                found = &publications[next++];
            if (!found) {
                if (!reset_between(tick, tick + 1000))
                    errors.push_back(format("valid frame %u ended at clock %" PRId64 " and published nothing",
                                            unsigned(frame), tick));
                continue;
            }
            std::vector<uint32_t> flow_d;
            flow_d.reserve(size_t(kActiveLines) * kActiveClocks);
            for (int row = 0; row < kActiveLines; ++row)
                for (int x = 0; x < kActiveClocks; ++x)
                    flow_d.push_back(entry_of(frame, x / kStripe, row, x % kStripe));
            const flow::MotionStats model = flow::motion_stats(frame, flow_d, kThreshold);
            std::array<uint32_t, kWords> expected{};
            expected[0] = model.number;
            expected[1] = model.count;
            expected[2] = uint32_t(model.sum_x);
            expected[3] = uint32_t(model.sum_y);
            for (int bin = 0; bin < flow::kStatsBins; ++bin)
                expected[size_t(4 + bin)] = model.bins[size_t(bin)];
            for (int index = 0; index < kWords; ++index)
                if (found->words[size_t(index)] != expected[size_t(index)]) {
                    errors.push_back(format("snapshot of frame %u: word %d is %u, the model gives %u (count %u)",
                                            unsigned(frame), index, found->words[size_t(index)],
                                            expected[size_t(index)], model.count));
                    break;
                }
            ++compared;
        }
        if (scenario_.expect.snapshots >= 0 && int(publications.size()) != scenario_.expect.snapshots)
            errors.push_back(format("%zu snapshots published, the case expects %d", publications.size(),
                                    scenario_.expect.snapshots));
        for (; next < publications.size(); ++next)
            errors.push_back(format("snapshot of frame %u published at clock %" PRId64 " after the last valid frame",
                                    unsigned(publications[next].frame), publications[next].tick));
        for (int64_t reset : reset_ticks_) {
            const bool followed = std::any_of(none_ticks.begin(), none_ticks.end(), [&](int64_t tick) {
                return tick > reset && tick < reset + kLockLead;
            });
            if (!followed && reset + kLockLead < end_tick)
                errors.push_back(format("no \"none\" word within %" PRId64 " clocks of the out reset at clock %" PRId64,
                                        kLockLead, reset));
        }
    }

    int compared = 0;

private:
    void schedule_reset(int64_t from, int64_t length)
    {
        reset_from_ = from;
        reset_length_ = length;
    }

    // A reset that starts after a frame end and no later than the given clock takes its pass.
    bool reset_between(int64_t from, int64_t to) const
    {
        return std::any_of(reset_ticks_.begin(), reset_ticks_.end(),
                           [&](int64_t tick) { return tick > from && tick <= to; });
    }

    const Case& scenario_;
    std::array<uint32_t, kWords> block_{};
    int expected_ = -1;
    int64_t ready_from_ = 0;
    bool holding_ = false;
    int held_word_ = -1;
    int offered_ = -1;
    int64_t waiting_since_ = -1;
    bool waiting_none_ = false;
    int64_t reset_from_ = kNever;
    int64_t reset_length_ = 0;
    bool last_reset_ = false;
    std::vector<int64_t> reset_ticks_;
};

// RUNNER
bool run_case(const Case& scenario, uint32_t seed, bool verbose)
{
    auto context = std::make_unique<VerilatedContext>();
    auto top = std::make_unique<Vout_top>(context.get());
    CoreSide core(scenario, seed);
    VideoSink sink(scenario, core);
    StatsHost host(scenario);

    top->out_enable = 1;
    top->out_stats_threshold = StatsHost::kThreshold;
    top->core_level = 0;
    int64_t out_tick = 0, core_tick = 0;
    int64_t next_out = 0, next_core = kCorePhase;
    bool enable = true;
    size_t enable_index = 0;
    auto enables = scenario.enable_changes;
    std::sort(enables.begin(), enables.end());

    while (out_tick <= scenario.end_tick) {
        const int64_t now = std::min(next_out, next_core);
        const bool out_edge = next_out == now;
        const bool core_edge = next_core == now;

        bool out_reset = false, trigger = false, word_valid = false, word_taken = false;
        uint16_t trigger_frame = 0;
        const uint64_t word = top->out_stats_word;
        if (out_edge) {
            out_reset = out_tick < 20 || host.reset_due(out_tick);
            for (const Pulse& pulse : scenario.out_resets)
                if (out_tick >= pulse.tick && out_tick < pulse.tick + pulse.length)
                    out_reset = true;
            bool power_reset = false;
            for (const Pulse& pulse : scenario.power_resets)
                if (out_tick >= pulse.tick && out_tick < pulse.tick + pulse.length)
                    power_reset = true;
            out_reset = out_reset || power_reset;
            if (power_reset)
                sink.clear_statistics();
            for (const Trigger& item : scenario.triggers)
                if (item.tick == out_tick) {
                    trigger = true;
                    trigger_frame = item.frame;
                }
            while (enable_index < enables.size() && enables[enable_index].first <= out_tick)
                enable = enables[enable_index++].second;
            top->out_rst = out_reset;
            top->out_stats_rst = out_tick < 20 || power_reset;
            top->out_trigger_valid = trigger;
            top->out_trigger_frame = trigger_frame;
            top->out_enable = enable;
            top->out_stats_ready = host.ready(out_tick) && !out_reset;
            word_valid = top->out_stats_valid;
            word_taken = word_valid && top->out_stats_ready;
        }
        if (core_edge)
            core.drive(*top, now, core_tick);

        top->out_clk = out_edge;
        top->core_clk = core_edge;
        top->eval();

        if (out_edge) {
            sink.observe(*top, out_tick, out_reset, trigger, trigger_frame, enable);
            host.observe(word_valid, word_taken, word, out_reset, out_tick);
            ++out_tick;
            next_out += kOutPeriod;
        }
        if (core_edge) {
            ++core_tick;
            next_core += kCorePeriod;
        }
        top->out_clk = 0;
        top->core_clk = 0;
        top->eval();
    }
    sink.finish(*top, out_tick);
    core.check_finished(out_tick);
    host.check(sink.valid_ends, out_tick);
    if (scenario.cut_gap >= 0 && (sink.cut_gaps.empty() || sink.cut_gaps.front() != scenario.cut_gap))
        host.errors.push_back(format("first active clock %" PRId64 " clocks after the cut free-running frame ended, "
                                     "the case expects %" PRId64,
                                     sink.cut_gaps.empty() ? int64_t(-1) : sink.cut_gaps.front(), scenario.cut_gap));

    std::vector<std::string> errors = sink.errors;
    errors.insert(errors.end(), core.errors.begin(), core.errors.end());
    errors.insert(errors.end(), host.errors.begin(), host.errors.end());
    const bool passed = errors.empty();
    std::printf("%-24s %s  valid %d invalid %d (free %d) ignored %d late %u (%d to %d) snapshots %d of %zu\n",
                scenario.name.c_str(), passed ? "pass" : "FAIL", sink.valid_frames, sink.invalid_frames,
                sink.free_frames, sink.ignored, unsigned(top->stat_late_lines), sink.late_min, sink.late_max,
                host.compared, host.publications.size());
    for (size_t index = 0; index < errors.size() && (verbose || index < 8); ++index)
        std::printf("    %s\n", errors[index].c_str());
    top->final();
    return passed;
}

// CASES
constexpr int64_t kPeriod = kFrameClocks * 10 / 7;                // nominal trigger period, scaled
constexpr int64_t kLevel0Lead = kOutputDelay * 27 / 100;          // level-0 start before the first active line
constexpr int64_t kFirstTrigger = 5000;

Pass searched(int64_t trigger_tick, uint16_t frame)
{
    Pass pass;
    pass.tick = trigger_tick + kOutputDelay - kLevel0Lead;
    pass.frame = frame;
    return pass;
}

Case nominal_case()
{
    Case scenario;
    scenario.name = "nominal";
    for (int index = 0; index < 6; ++index) {
        const int64_t tick = kFirstTrigger + index * kPeriod;
        scenario.triggers.push_back({tick, uint16_t(10 + index)});
        if (index > 0)
            scenario.passes.push_back(searched(tick, uint16_t(10 + index)));
    }
    scenario.end_tick = kFirstTrigger + 6 * kPeriod - 100;
    scenario.expect = {5, 1, 0, 0, 0, 0};
    return scenario;
}

Case jitter_case(uint32_t seed)
{
    std::mt19937 random(seed);
    Case scenario;
    scenario.name = "jitter";
    int64_t tick = kFirstTrigger;
    // The shortest period that still lets a frame finish before the next level-0 pass
    const int64_t shortest = kLevel0Lead + kActiveLines * kLine + 500;
    for (int index = 0; index < 9; ++index) {
        scenario.triggers.push_back({tick, uint16_t(200 + index)});
        if (index > 0) {
            Pass pass = searched(tick, uint16_t(200 + index));
            pass.rows_per_group = 1 + index % 4;
            pass.order = index % 3 == 0 ? Order::Leading : Order::Trailing;
            scenario.passes.push_back(pass);
        }
        const int64_t jitter = int64_t(random() % 6001) - 3000;
        tick += index == 4 ? shortest : kPeriod + jitter;
    }
    scenario.end_tick = tick - 100;
    scenario.expect = {8, 1, 0, 0, 0, 0};
    return scenario;
}

Case shuffled_case()
{
    Case scenario;
    scenario.name = "rows out of order";
    for (int index = 0; index < 5; ++index) {
        const int64_t tick = kFirstTrigger + index * kPeriod;
        scenario.triggers.push_back({tick, uint16_t(40 + index)});
        if (index > 0) {
            Pass pass = searched(tick, uint16_t(40 + index));
            pass.rows_per_group = 4;
            pass.order = Order::Shuffled;
            pass.pace = 3;
            // Slower than the output, so rows are read as soon as they complete
            if (index == 2)
                pass.pace = 9;
            scenario.passes.push_back(pass);
        }
    }
    scenario.end_tick = kFirstTrigger + 5 * kPeriod - 100;
    scenario.expect = {3, 2, 0, 0, 1, kActiveLines};
    return scenario;
}

Case late_case()
{
    Case scenario;
    scenario.name = "late rows";
    for (int index = 0; index < 5; ++index) {
        const int64_t tick = kFirstTrigger + index * kPeriod;
        scenario.triggers.push_back({tick, uint16_t(60 + index)});
        if (index == 0)
            continue;
        Pass pass = searched(tick, uint16_t(60 + index));
        if (index == 1) {                              // one tile stalls for 20 lines
            pass.stall_row = kActiveLines / 2;
            pass.stall_tile = 2;
            pass.stall_core = 20 * kLine * kOutPeriod / kCorePeriod;
        } else if (index == 2) {                       // level 0 starts after the first active line
            pass.tick = tick + kOutputDelay + 3 * kLine + 200;
        } else if (index == 3) {                       // slower than the output
            pass.pace = 12;
        }
        scenario.passes.push_back(pass);
    }
    scenario.end_tick = kFirstTrigger + 5 * kPeriod - 100;
    scenario.expect = {1, 4, 0, 0, kActiveLines / 2, 3 * kActiveLines};
    return scenario;
}

Case missing_case()
{
    Case scenario;
    scenario.name = "missing and wrong rows";
    for (int index = 0; index < 5; ++index) {
        const int64_t tick = kFirstTrigger + index * kPeriod;
        scenario.triggers.push_back({tick, uint16_t(80 + index)});
        if (index == 0 || index == 2)
            continue;
        Pass pass = searched(tick, uint16_t(80 + index));
        if (index == 3) {
            pass.frame = uint16_t(80 + index + 7);
            pass.finish_by = tick + kPeriod - 10;
        }
        scenario.passes.push_back(pass);
    }
    scenario.end_tick = kFirstTrigger + 5 * kPeriod - 100;
    scenario.expect = {2, 3, 0, 0, 0, 0};
    return scenario;
}

Case enable_case()
{
    Case scenario;
    scenario.name = "enable";
    for (int index = 0; index < 6; ++index) {
        const int64_t tick = kFirstTrigger + index * kPeriod;
        scenario.triggers.push_back({tick, uint16_t(100 + index)});
        if (index == 0)
            continue;
        Pass pass = searched(tick, uint16_t(100 + index));
        if (index == 2)
            pass.finish_by = tick + kPeriod - 10;
        if (index == 3)                                // rows of a disabled frame are never late
            pass.pace = 30;
        scenario.passes.push_back(pass);
    }
    // ENABLE low over the starts of frames 2 and 3, and a short drop inside frame 4
    const int64_t frame2 = kFirstTrigger + 2 * kPeriod + kLockLead;
    const int64_t frame4 = kFirstTrigger + 4 * kPeriod + kOutputDelay;
    scenario.enable_changes = {{frame2 - 5000, false}, {frame2 + kPeriod + 5000, true},
                               {frame4 + 10 * kLine, false}, {frame4 + 12 * kLine, true}};
    scenario.end_tick = kFirstTrigger + 6 * kPeriod - 100;
    scenario.expect = {3, 3, 0, 0, 0, 0};
    return scenario;
}

// The camera stops after three frames and returns with its trigger at return_offset
// from the start of the third free-running frame.
Case camera_case(const std::string& name, int64_t return_offset, int expect_free)
{
    Case scenario;
    scenario.name = name;
    int64_t tick = kFirstTrigger;
    for (int index = 0; index < 3; ++index, tick += kPeriod) {
        scenario.triggers.push_back({tick, uint16_t(300 + index)});
        if (index > 0)
            scenario.passes.push_back(searched(tick, uint16_t(300 + index)));
    }
    const int64_t last_anchor = kFirstTrigger + 2 * kPeriod + kLockLead;
    const int64_t third_free = last_anchor + 3 * kFreeRunPeriod;
    int64_t back = third_free + return_offset;
    for (int index = 0; index < 3; ++index, back += kPeriod) {
        scenario.triggers.push_back({back, uint16_t(400 + index)});
        if (index > 0)
            scenario.passes.push_back(searched(back, uint16_t(400 + index)));
    }
    scenario.end_tick = back - 100;
    scenario.expect = {4, 2 + expect_free, 0, expect_free, 0, 0};
    return scenario;
}

// early is how many clocks the frame of the fourth trigger would start before frame 501 ends.
Case ignored_case(const std::string& name, int64_t early)
{
    Case scenario;
    scenario.name = name;
    const int64_t first = kFirstTrigger;
    scenario.triggers.push_back({first, 500});
    const int64_t second = first + kPeriod;
    scenario.triggers.push_back({second, 501});
    scenario.passes.push_back(searched(second, 501));
    // One trigger while frame 501 waits and one inside it, both ignored. The level-0 pass
    // of 502 closes that of 501 after three lines of 501 have been sent, so its lines 3 to
    // 39 are late. The trigger inside 501 ends the search of 502, whose rows are discarded.
    const int64_t third = second + kLockLead / 2;
    scenario.triggers.push_back({third, 502});
    scenario.passes.push_back(searched(third, 502));
    scenario.triggers.push_back({second + kLockLead + kFrameClocks / 2, 503});
    // Late in frame 501
    const int64_t fourth = second + kFrameClocks - early;
    scenario.triggers.push_back({fourth, 504});
    scenario.passes.push_back(searched(fourth, 504));
    const int64_t fifth = fourth + kPeriod;
    scenario.triggers.push_back({fifth, 505});
    scenario.passes.push_back(searched(fifth, 505));
    scenario.end_tick = fifth + kPeriod - 100;
    if (early > 0)
        scenario.expect = {1, 3, 3, 1, 37, 37};
    else
        scenario.expect = {2, 2, 2, 0, 37, 37};
    return scenario;
}

Case out_reset_case()
{
    Case scenario;
    scenario.name = "out reset";
    for (int index = 0; index < 6; ++index) {
        const int64_t tick = kFirstTrigger + index * kPeriod;
        scenario.triggers.push_back({tick, uint16_t(600 + index)});
        if (index == 0)
            continue;
        Pass pass = searched(tick, uint16_t(600 + index));
        if (index == 2)
            pass.finish_by = tick + kPeriod - 10;
        scenario.passes.push_back(pass);
    }
    // in the active lines of frame 2, and between the trigger and the start of frame 4
    const int64_t frame2 = kFirstTrigger + 2 * kPeriod + kOutputDelay;
    scenario.out_resets.push_back({frame2 + 7 * kLine + 333, 24});
    scenario.out_resets.push_back({kFirstTrigger + 4 * kPeriod + kLockLead / 2, 16});
    scenario.end_tick = kFirstTrigger + 6 * kPeriod - 100;
    scenario.expect = {3, 2, 0, 1, 0, 0};
    return scenario;
}

// The trigger of frame 3 comes in the first out clock after an out reset and must lock
// its frame. The trigger of frame 5 comes in the last clock of an out reset and must be
// dropped.
Case reset_edge_case()
{
    Case scenario;
    scenario.name = "triggers at out resets";
    for (int index = 0; index < 7; ++index) {
        const int64_t tick = kFirstTrigger + index * kPeriod;
        scenario.triggers.push_back({tick, uint16_t(800 + index)});
        if (index > 0)
            scenario.passes.push_back(searched(tick, uint16_t(800 + index)));
    }
    scenario.out_resets.push_back({kFirstTrigger + 3 * kPeriod - 16, 16});
    scenario.out_resets.push_back({kFirstTrigger + 5 * kPeriod - 15, 16});
    scenario.end_tick = kFirstTrigger + 7 * kPeriod - 100;
    scenario.expect = {5, 2, 0, 1, 0, 0};
    return scenario;
}

// A core reset in line 9 of frame 701, when rows 0 to 19 are complete. Rows 10 to 19 still
// go out with data, and lines 20 to 39 are late.
Case core_reset_case()
{
    Case scenario;
    scenario.name = "core reset";
    for (int index = 0; index < 4; ++index) {
        const int64_t tick = kFirstTrigger + index * kPeriod;
        scenario.triggers.push_back({tick, uint16_t(700 + index)});
        if (index > 0)
            scenario.passes.push_back(searched(tick, uint16_t(700 + index)));
    }
    scenario.core_resets.push_back({kFirstTrigger + kPeriod + kOutputDelay + 9 * kLine + 500, 30});
    scenario.end_tick = kFirstTrigger + 4 * kPeriod - 100;
    scenario.expect = {2, 2, 0, 0, 20, 20};
    return scenario;
}

// A core reset in line 30 of frame 1201, after its search has written every row. The frame
// stays valid to its end and publishes.
Case core_reset_done_case()
{
    Case scenario;
    scenario.name = "core reset, search done";
    for (int index = 0; index < 4; ++index) {
        const int64_t tick = kFirstTrigger + index * kPeriod;
        scenario.triggers.push_back({tick, uint16_t(1200 + index)});
        if (index > 0)
            scenario.passes.push_back(searched(tick, uint16_t(1200 + index)));
    }
    scenario.core_resets.push_back({kFirstTrigger + kPeriod + kOutputDelay + 30 * kLine + 500, 30});
    scenario.end_tick = kFirstTrigger + 4 * kPeriod - 100;
    scenario.expect = {3, 1, 0, 0, 0, 0, 3};
    return scenario;
}

// A core reset 5,000 clocks into the level-0 pass of frame 1301, before its first active
// line, when rows 0 to 3 are complete. Those go out with data and lines 4 to 39 are late.
Case core_reset_level0_case()
{
    Case scenario;
    scenario.name = "core reset in level 0";
    for (int index = 0; index < 4; ++index) {
        const int64_t tick = kFirstTrigger + index * kPeriod;
        scenario.triggers.push_back({tick, uint16_t(1300 + index)});
        if (index > 0)
            scenario.passes.push_back(searched(tick, uint16_t(1300 + index)));
    }
    scenario.core_resets.push_back({scenario.passes[0].tick + 5000, 30});
    scenario.end_tick = kFirstTrigger + 4 * kPeriod - 100;
    scenario.expect = {2, 2, 0, 0, 36, 36, 2};
    return scenario;
}

// The trigger of frame 1402 comes in line 2 of frame 1401, is ignored, and ends the search
// of 1401 with rows 0 to 9 complete. The level-0 pass of 1402 closes that of 1401 in its
// line 17. Lines 10 to 17 are late with the pass open and lines 18 to 39 after it closed.
Case closed_pass_case()
{
    Case scenario;
    scenario.name = "pass closed in its frame";
    const int64_t first = kFirstTrigger;
    const int64_t second = first + kPeriod;
    const int64_t cut = second + kOutputDelay + 2 * kLine + 700;
    scenario.triggers = {{first, 1400}, {second, 1401}, {cut, 1402}, {second + kPeriod, 1403},
                         {second + 2 * kPeriod, 1404}};
    for (const Trigger& trigger : scenario.triggers)
        if (trigger.frame != 1400)
            scenario.passes.push_back(searched(trigger.tick, trigger.frame));
    scenario.end_tick = second + 3 * kPeriod - 100;
    scenario.expect = {2, 2, 1, 0, 30, 30, 2};
    return scenario;
}

// The level-0 pass of frame 1501 opens while its frame is pending. The trigger of 1502 is
// ignored and stops that search, and the pass of 1502 closes the pass of 1501 before frame
// 1501 starts, so every line of 1501 is late. Without level 0 the search of 1601 stops in
// level 1, frame 1601 was never searched, and none of its lines is late.
Case closed_before_frame_case(const std::string& name, bool level0)
{
    Case scenario;
    scenario.name = name;
    const uint16_t base = level0 ? 1500 : 1600;
    const int64_t first = kFirstTrigger;
    const int64_t second = first + kPeriod;
    const int64_t ignored = second + kLockLead * 4 / 10;
    scenario.triggers = {{first, base}, {second, uint16_t(base + 1)}, {ignored, uint16_t(base + 2)},
                         {second + kPeriod, uint16_t(base + 3)}, {second + 2 * kPeriod, uint16_t(base + 4)}};

    // A search that stops in level 1 still takes the tick where its level 0 would start.
    // Level 1 starts 200 core clocks earlier, so the ignored trigger falls inside it.
    Pass pending_pass = searched(second, uint16_t(base + 1));
    pending_pass.tick = level0 ? second + kLockLead / 4 : ignored + 50;
    pending_pass.reaches_level0 = level0;
    scenario.passes.push_back(pending_pass);
    Pass closing_pass = searched(ignored, uint16_t(base + 2));
    closing_pass.tick = second + kLockLead * 7 / 10;
    scenario.passes.push_back(closing_pass);
    scenario.passes.push_back(searched(second + kPeriod, uint16_t(base + 3)));
    scenario.passes.push_back(searched(second + 2 * kPeriod, uint16_t(base + 4)));

    scenario.end_tick = second + 3 * kPeriod - 100;
    const int late = level0 ? kActiveLines : 0;
    scenario.expect = {2, 2, 1, 0, late, late, 2};
    return scenario;
}

// Out resets cut the statistics passes of frames 1 to 5: after word 0, after word 14, with
// word 28 offered and held back, in the clock after word 28 is taken, and in the clear that
// follows it. Only the last two publish, and every later frame publishes its own snapshot.
Case pass_reset_case()
{
    Case scenario;
    scenario.name = "out resets in a pass";
    for (int index = 0; index < 7; ++index) {
        const int64_t tick = kFirstTrigger + index * kPeriod;
        scenario.triggers.push_back({tick, uint16_t(1000 + index)});
        if (index > 0)
            scenario.passes.push_back(searched(tick, uint16_t(1000 + index)));
    }
    // The first reset waits four clocks after word 0, because the pins end the frame three
    // clocks after the pass starts. Word 1 would be taken two clocks later.
    scenario.pass_resets = {{0, 0, false, 4, 16}, {1, 14, false, 1, 16}, {2, 28, true, 0, 16},
                            {3, 28, false, 1, 16}, {4, 28, false, 12, 16}};
    scenario.end_tick = kFirstTrigger + 7 * kPeriod - 100;
    scenario.expect = {6, 1, 0, 0, 0, 0, 3};
    return scenario;
}

// RESET_N in the active lines of frame 2 resets core, out and the statistics. The output
// starts again in blanking and locks to the next trigger.
Case power_reset_case()
{
    Case scenario;
    scenario.name = "RESET_N in a frame";
    for (int index = 0; index < 6; ++index) {
        const int64_t tick = kFirstTrigger + index * kPeriod;
        scenario.triggers.push_back({tick, uint16_t(950 + index)});
        if (index > 0)
            scenario.passes.push_back(searched(tick, uint16_t(950 + index)));
    }
    const int64_t frame2 = kFirstTrigger + 2 * kPeriod + kOutputDelay;
    scenario.power_resets.push_back({frame2 + 7 * kLine + 333, 24});
    scenario.end_tick = kFirstTrigger + 6 * kPeriod - 100;
    scenario.expect = {3, 0, 0, 0, 0, 0};
    return scenario;
}

// A core reset ends just as the level-0 pass of frame 2 is due, so its start pulse and
// first results come in the first core cycles after the reset.
Case core_reset_edge_case()
{
    Case scenario;
    scenario.name = "pass after a core reset";
    for (int index = 0; index < 4; ++index) {
        const int64_t tick = kFirstTrigger + index * kPeriod;
        scenario.triggers.push_back({tick, uint16_t(900 + index)});
        if (index > 0)
            scenario.passes.push_back(searched(tick, uint16_t(900 + index)));
    }
    scenario.core_resets.push_back({scenario.passes[1].tick - 20, 38});
    scenario.end_tick = kFirstTrigger + 4 * kPeriod - 100;
    scenario.expect = {3, 1, 0, 0, 0, 0};
    return scenario;
}

std::vector<Case> short_cases(uint32_t seed)
{
    std::vector<Case> cases;
    cases.push_back(nominal_case());
    cases.push_back(jitter_case(seed));
    cases.push_back(shuffled_case());
    cases.push_back(late_case());
    cases.push_back(missing_case());
    cases.push_back(enable_case());
    cases.push_back(ignored_case("ignored triggers", 0));
    cases.push_back(ignored_case("ignored by one clock", 1));
    cases.push_back(out_reset_case());
    cases.push_back(core_reset_case());
    cases.push_back(core_reset_done_case());
    cases.push_back(core_reset_level0_case());
    cases.push_back(closed_pass_case());
    cases.push_back(closed_before_frame_case("pass closed before frame", true));
    cases.push_back(closed_before_frame_case("search ends in level 1", false));
    cases.push_back(reset_edge_case());
    cases.push_back(core_reset_edge_case());
    cases.push_back(power_reset_case());

    // Returning trigger placed so that its frame falls at different points of a free-running frame
    const int64_t active_start = kLeadLines * kLine;
    cases.push_back(camera_case("return in active line", active_start + 22 * kLine + 700 - kLockLead, 3));
    cases.push_back(camera_case("return in free vsync", kLine + 80 - kLockLead, 3));
    cases.push_back(camera_case("return on line start", active_start + 9 * kLine - kLockLead, 3));
    cases.push_back(camera_case("return in last line", kFrameClocks - 3 - kLockLead, 3));
    cases.push_back(camera_case("return in blanking", kFrameClocks + 2 * kLine + 1320 - kLockLead, 3));
    cases.push_back(camera_case("return at free start", kFreeRunPeriod - kLockLead, 3));
    cases.push_back(camera_case("return before start", kFreeRunPeriod - 1 - kLockLead, 3));

    // The lock falls in clock 1 of a free-running line, so the line ends 1399 clocks later and
    // the first entry of the locked frame comes 4,203 clocks after that frame end, the shortest
    // gap the statistics pass has. The returning frame is searched here, so that the locked
    // frame that cuts the free-running one is valid and publishes.
    Case shortest = camera_case("return cuts at clock 1", active_start + 9 * kLine + 1 - kLockLead, 3);
    shortest.passes.push_back(searched(shortest.triggers[3].tick, shortest.triggers[3].frame));
    shortest.cut_gap = 3 * kLine + 1;
    shortest.expect.valid = 5;
    shortest.expect.invalid = 4;
    cases.push_back(shortest);
    cases.push_back(pass_reset_case());
    return cases;
}

std::vector<Case> full_cases()
{
    std::vector<Case> cases;
    Case scenario = camera_case("full size", kLeadLines * kLine + 400 * kLine + 611 - kLockLead, 3);
    scenario.name = "full size";
    cases.push_back(scenario);
    return cases;
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    std::string only;
    uint32_t seed = 1;
    bool verbose = false;
    for (int index = 1; index < argc; ++index) {
        if (!std::strcmp(argv[index], "--case") && index + 1 < argc)
            only = argv[++index];
        else if (!std::strcmp(argv[index], "--seed") && index + 1 < argc)
            seed = uint32_t(std::strtoul(argv[++index], nullptr, 0));
        else if (!std::strcmp(argv[index], "--verbose"))
            verbose = true;
        else if (!std::strcmp(argv[index], "--none-wait") && index + 1 < argc)
            none_wait = std::strtoll(argv[++index], nullptr, 0);
    }

    const std::vector<Case> cases = kActiveLines == 800 ? full_cases() : short_cases(seed);
    int passed = 0, failed = 0;
    for (const Case& scenario : cases) {
        if (!only.empty() && scenario.name != only)
            continue;
        if (run_case(scenario, seed, verbose))
            ++passed;
        else
            ++failed;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
