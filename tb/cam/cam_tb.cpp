#include <algorithm>
#include <cstdarg>
#include <cmath>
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

#include "Vcam_harness.h"
#include "Vcam_harness___024root.h"
#include "verilated.h"

#include "flowmodel.h"

#ifndef ACTIVE_LINES
#error "build with -DACTIVE_LINES matching the capture parameter"
#endif

namespace {

constexpr int kWidth = 1280;
constexpr int kLines = ACTIVE_LINES;
constexpr uint64_t kNever = ~0ull;
constexpr uint64_t kCtrlHalf = 10000;   // ps
constexpr uint64_t kMemHalf = 3750;
constexpr double kCamHalf = 10416.67;
constexpr int kSdramInitCycles = 2000;  // shortened power-up wait of the SDRAM model
constexpr uint64_t kHeartbeatCycles = 128;  // cam cycles between heartbeat toggles
constexpr int kLastNumber = 65531;      // the counter wraps to 0 after it

int words_per_row(int level) { return kWidth / 4 >> level; }
int rows_per_level(int level) { return kLines >> level; }

// CHECKS
int g_passed = 0;
int g_failed = 0;
bool g_verbose = false;

void check(bool ok, const std::string& what)
{
    if (ok) {
        ++g_passed;
    } else {
        ++g_failed;
        std::printf("FAIL %s\n", what.c_str());
    }
}

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...)
{
    char buffer[512];
    va_list args;
    va_start(args, pattern);
    std::vsnprintf(buffer, sizeof buffer, pattern, args);
    va_end(args);
    return buffer;
}

// CAMERA FRAMES
// One entry per CAM_PCLK cycle: luma in bits 7:0, then VSYNC, DE, LOCK and PASS.
enum : uint16_t { kVsync = 1 << 8, kDe = 1 << 9, kLock = 1 << 10, kPass = 1 << 11 };

struct Timing {
    int h_total = 1600;
    int v_total = kLines + 8;
    int first_active = 4;
    int active = kLines;
    int vsync_cycles = 3200;
    std::map<int, int> samples;  // active line -> DE samples, when not 1280
};

struct Frame {
    int id = 0;
    flow::Image image{kWidth, kLines};
    std::vector<uint16_t> cycles;
    uint64_t end_time = kNever;  // when its last active line has ended
    bool completed = false;
    int number = -1;
};

Timing nominal_timing()
{
    Timing timing;
    if (kLines == 800) {
        timing.v_total = 1000;
        timing.first_active = 20;
    }
    return timing;
}

std::unique_ptr<Frame> make_frame(int id, const Timing& timing, std::mt19937& rng)
{
    auto frame = std::make_unique<Frame>();
    frame->id = id;
    std::uniform_int_distribution<int> pixel(0, 255);
    const int style = id % 3;
    for (int y = 0; y < kLines; ++y)
        for (int x = 0; x < kWidth; ++x) {
            int value = pixel(rng);
            if (style == 1)
                value = (x * 3 + y * 5 + id) & 255;
            else if (style == 2)
                value = ((x / 7 + y / 3) & 1) ? 255 - (value & 3) : (value & 3);
            frame->image.raw(x, y) = uint8_t(value);
        }

    frame->cycles.assign(size_t(timing.v_total) * timing.h_total, kLock | kPass);
    for (int cycle = 0; cycle < timing.vsync_cycles; ++cycle)
        frame->cycles[cycle] |= kVsync;
    for (int line = 0; line < timing.active; ++line) {
        auto found = timing.samples.find(line);
        const int samples = found == timing.samples.end() ? kWidth : found->second;
        const size_t base = size_t(timing.first_active + line) * timing.h_total;
        for (int x = 0; x < samples; ++x) {
            const int value = (line < kLines && x < kWidth) ? frame->image.raw(x, line) : pixel(rng);
            frame->cycles[base + x] |= kDe | uint16_t(value);
        }
    }
    return frame;
}

void force_low(Frame& frame, uint16_t pin, size_t first, size_t count)
{
    for (size_t cycle = first; cycle < first + count && cycle < frame.cycles.size(); ++cycle)
        frame.cycles[cycle] &= uint16_t(~pin);
}

size_t cycle_of(const Timing& timing, int active_line, int sample)
{
    return size_t(timing.first_active + active_line) * timing.h_total + sample;
}

// TESTBENCH
class Bench {
public:
    Bench() : top_(std::make_unique<Vcam_harness>())
    {
        top_->reset_n = 0;
        top_->core_pll_locked = 1;
        top_->pin_cs_n = 1;
        top_->pin_lock = 1;
        top_->pin_pass = 1;
        top_->tb_sdram_ready = 0;
        top_->eval();
    }

    ~Bench() { top_->final(); }

    Vcam_harness& top() { return *top_; }
    uint64_t now() const { return now_; }

    // CLOCKS
    void step()
    {
        const uint64_t next = std::min({cam_next_, ctrl_next_, mem_next_});
        now_ = next;
        const bool cam_edge = cam_next_ == next;
        const bool ctrl_edge = ctrl_next_ == next;
        const bool mem_edge = mem_next_ == next;
        const bool cam_rise = cam_edge && !top_->cam_clk;
        const bool mem_rise = mem_edge && !top_->mem_clk;

        if (cam_rise)
            before_cam_rise();
        if (mem_rise)
            before_mem_rise();

        if (cam_edge) {
            top_->cam_clk = !top_->cam_clk;
            cam_next_ = (cam_stopped_ && !top_->cam_clk) ? kNever : next + cam_half();
        }
        if (ctrl_edge) {
            top_->ctrl_clk = !top_->ctrl_clk;
            ctrl_next_ = next + kCtrlHalf;
        }
        if (mem_edge) {
            top_->mem_clk = !top_->mem_clk;
            mem_next_ = next + kMemHalf;
        }
        top_->eval();

        if (cam_rise)
            after_cam_rise();
        if (mem_rise)
            after_mem_rise();
        if (cam_rise || mem_rise)
            top_->eval();
    }

    void run_for(uint64_t ps)
    {
        const uint64_t end = now_ + ps;
        while (std::min({cam_next_, ctrl_next_, mem_next_}) <= end)
            step();
        now_ = end;
    }

    bool run_until(const std::function<bool()>& done, uint64_t limit_ps)
    {
        const uint64_t end = now_ + limit_ps;
        while (!done() && now_ < end)
            step();
        return done();
    }

    void stop_cam_clock() { cam_stopped_ = true; }

    void start_cam_clock()
    {
        cam_stopped_ = false;
        if (cam_next_ == kNever)
            cam_next_ = now_ + cam_half();
    }

    // A loss of lock of PLL B resets ctrl asynchronously for as long as it lasts.
    void set_core_lock(bool locked)
    {
        top_->core_pll_locked = locked;
        top_->eval();
    }

    void set_drift(double amplitude, double period_ps)
    {
        drift_amplitude_ = amplitude;
        drift_period_ = period_ps;
    }

    // CAMERA
    void queue(std::unique_ptr<Frame> frame) { pending_.push_back(std::move(frame)); }
    // The next queued frame starts so that its VSYNC edge reaches capture in the first
    // cam cycle after the cam reset ends, or that many cycles later.
    void start_at_release(int delay = 0)
    {
        start_at_release_ = true;
        release_delay_ = delay;
    }
    bool camera_idle() const { return !playing_ && pending_.empty(); }
    Frame* playing() { return playing_.get(); }
    size_t playing_cycle() const { return play_index_; }
    void set_idle_lock(bool lock) { idle_lock_ = lock; }

    void run_frames()
    {
        while (!camera_idle())
            step();
    }

    const std::vector<std::unique_ptr<Frame>>& history() const { return history_; }

    // MEMORY SIDE
    void mem_reset_pulse(int cycles) { mem_reset_left_ = cycles; }
    // RESET_N low for the given mem cycles. It clears the frame counter, and the SDRAM
    // initializes again.
    void reset_n_pulse(int cycles)
    {
        reset_n_left_ = cycles;
        expected_number_ = 0;
    }
    void set_sdram_ready(bool ready) { sdram_forced_low_ = !ready; }
    void stall_reader(uint64_t from, uint64_t until)
    {
        stall_from_ = from;
        stall_until_ = until;
    }

    // PORT RESULTS
    int frames_completed() const { return completed_; }
    int abort_entries() const { return abort_entries_; }
    int next_number() const { return expected_number_; }

    // Testbench only: the device has no way to load its frame counter. The value must
    // equal the current count modulo 3, so that the buffer index stays the one the
    // count would have after as many frames.
    void deposit_frame_number(int number)
    {
        top_->rootp->cam_harness__DOT__dut__DOT__frame_number = uint16_t(number);
        top_->eval();
        expected_number_ = number;
    }
    int violations() const { return violations_; }
    uint64_t frame_done_pulses() const { return frame_done_pulses_; }
    uint64_t frame_abort_pulses() const { return frame_abort_pulses_; }

    // RATE FIGURES
    uint64_t longest_run() const { return longest_run_; }
    uint64_t busiest_line() const { return busiest_line_; }
    uint64_t entries_total() const { return entries_total_; }
    void clear_rates()
    {
        longest_run_ = busiest_line_ = entries_total_ = 0;
    }
    uint64_t longest_tail() const { return longest_tail_; }
    uint64_t heartbeat_errors() const { return heartbeat_errors_; }
    uint64_t heartbeat_toggles() const { return heartbeat_toggles_; }

    // SPI
    uint32_t spi(bool read, int address, uint32_t data, int bits = -1)
    {
        const uint64_t half = 125000;
        if (bits < 0)
            bits = read ? 48 : 40;
        const uint64_t word = (uint64_t(read ? 0x80 | address : address) << 40)
                              | (read ? 0 : uint64_t(data) << 8);
        uint32_t received = 0;
        set_pins([&] { top_->pin_cs_n = 0; });
        run_for(half);
        for (int index = 0; index < bits; ++index) {
            set_pins([&] { top_->pin_mosi = (word >> (47 - index)) & 1; });
            run_for(half);
            set_pins([&] { top_->pin_sclk = 1; });
            if (read && index >= 16)
                received = received << 1 | top_->pin_miso;
            run_for(half);
            set_pins([&] { top_->pin_sclk = 0; });
        }
        run_for(half);
        set_pins([&] {
            top_->pin_cs_n = 1;
            top_->pin_mosi = 0;
        });
        run_for(2 * half);
        return received;
    }

    uint32_t read_register(int address) { return spi(true, address, 0); }
    void write_register(int address, uint32_t value) { spi(false, address, value); }

private:
    void set_pins(const std::function<void()>& change)
    {
        change();
        top_->eval();
    }

    uint64_t cam_half()
    {
        double half = kCamHalf;
        if (drift_amplitude_ != 0)
            half *= 1.0 + drift_amplitude_ * std::sin(2 * M_PI * double(now_) / drift_period_);
        return uint64_t(half);
    }

    void before_cam_rise()
    {
        const bool entry = top_->pyr_valid && top_->pyr_ready;
        if (entry) {
            ++entries_total_;
            ++line_entries_;
            ++run_;
            longest_run_ = std::max(longest_run_, run_);
        } else {
            run_ = 0;
        }
    }

    void after_cam_rise()
    {
        // heartbeat divider
        ++since_toggle_;
        if (top_->heartbeat != last_heartbeat_) {
            if (heartbeat_toggles_ > 0 && since_toggle_ != kHeartbeatCycles)
                ++heartbeat_errors_;
            ++heartbeat_toggles_;
            since_toggle_ = 0;
            last_heartbeat_ = top_->heartbeat;
        }
        ++since_line_end_;
        if (top_->frame_done) {
            ++frame_done_pulses_;
            longest_tail_ = std::max(longest_tail_, since_line_end_);
        }
        if (top_->frame_aborted) {
            ++frame_abort_pulses_;
            if (g_verbose)
                std::printf("%10.3f us  capture abort pulse\n", now_ / 1e6);
        }

        // next pin values
        // The reset chain reads 100 when its output falls at the next edge. Pins set now
        // are registered in the I/O cells at that edge.
        if (top_->rootp->cam_harness__DOT__control__DOT__cam_reset__DOT__chain == 4 && start_at_release_)
            release_seen_ = true;
        else if (release_seen_ && release_delay_ > 0)
            --release_delay_;
        if (!playing_ && !pending_.empty() && (!start_at_release_ || (release_seen_ && release_delay_ == 0))) {
            start_at_release_ = false;
            release_seen_ = false;
            playing_ = std::move(pending_.front());
            pending_.pop_front();
            play_index_ = 0;
        }
        uint16_t pins = uint16_t((idle_lock_ ? kLock : 0) | kPass);
        if (playing_) {
            pins = playing_->cycles[play_index_];
            if (!(pins & kDe) && (last_pins_ & kDe)) {
                busiest_line_ = std::max(busiest_line_, line_entries_);
                line_entries_ = 0;
                since_line_end_ = 0;
                playing_->end_time = now_;
            }
            if (++play_index_ == playing_->cycles.size()) {
                history_.push_back(std::move(playing_));
                playing_.reset();
            }
        }
        last_pins_ = pins;
        top_->pin_d = pins & 0xFF;
        top_->pin_vsync = (pins & kVsync) != 0;
        top_->pin_de = (pins & kDe) != 0;
        top_->pin_lock = (pins & kLock) != 0;
        top_->pin_pass = (pins & kPass) != 0;
    }

    void before_mem_rise()
    {
        if (top_->fifo_valid && top_->fifo_ready)
            port_entry(uint32_t(top_->fifo_data >> 32) & 3, uint32_t(top_->fifo_data));
    }

    void after_mem_rise()
    {
        ++mem_cycles_;
        if (mem_cycles_ == 200)
            top_->reset_n = 1;
        if (reset_n_left_ > 0) {
            --reset_n_left_;
            top_->reset_n = reset_n_left_ == 0;
            init_left_ = kSdramInitCycles;
        }

        top_->tb_mem_reset = mem_reset_left_ > 0;
        if (mem_reset_left_ > 0) {
            --mem_reset_left_;
            init_left_ = kSdramInitCycles;
        } else if (init_left_ > 0) {
            --init_left_;
        }
        if (mem_cycles_ < 300)
            init_left_ = kSdramInitCycles;
        top_->tb_sdram_ready = init_left_ == 0 && !sdram_forced_low_;

        // Both resets empty the port, so its open frame is dropped. A cam reset reaches the
        // read side a few cycles late, and the words read before that still belong to the frame.
        if (top_->mem_reset || !top_->fifo_active)
            drop_frame();

        top_->fifo_ready = !(now_ >= stall_from_ && now_ < stall_until_);
    }

    // PYRAMID PORT MODEL
    void drop_frame()
    {
        frame_open_ = false;
        row_open_ = false;
        received_.clear();
    }

    void violation(const std::string& what)
    {
        ++violations_;
        check(false, "pyramid port: " + what);
    }

    void port_entry(uint32_t tag, uint32_t data)
    {
        switch (tag) {
        case 0:
            if (!row_open_ || words_left_ == 0) {
                violation("data word with no open row");
                return;
            }
            received_[row_key_].push_back(data);
            --words_left_;
            break;
        case 1: {
            if (row_open_ && words_left_ != 0) {
                violation("row header before the open row is complete");
                return;
            }
            const int row = data & 0x3FF;
            const int level = (data >> 10) & 3;
            const int buffer = (data >> 12) & 3;
            if ((data >> 14) != 0 || level > 2 || buffer > 2 || row >= rows_per_level(level)) {
                violation(format("bad row header 0x%08x", data));
                return;
            }
            if (level == 0 && row == 0 && frame_open_)
                violation("frame restarted without an abort entry");
            if (!frame_open_ || (level == 0 && row == 0)) {
                frame_open_ = true;
                frame_buffer_ = buffer;
                received_.clear();
            }
            if (buffer != frame_buffer_)
                violation("buffer changes inside a frame");
            row_key_ = level << 16 | row;
            if (received_.count(row_key_))
                violation(format("level %d row %d sent twice", level, row));
            received_[row_key_].clear();
            row_open_ = true;
            words_left_ = words_per_row(level);
            break;
        }
        case 2:
            if (row_open_ && words_left_ != 0)
                violation("frame end with a row open");
            frame_end(data & 0xFFFF, data >> 16);
            drop_frame();
            break;
        case 3:
            if (!frame_open_)
                violation("abort entry with no open frame");
            ++abort_entries_;
            if (g_verbose)
                std::printf("%10.3f us  abort entry\n", now_ / 1e6);
            drop_frame();
            break;
        }
    }

    void frame_end(int number, uint32_t upper)
    {
        check(upper == 0, "frame end upper bits zero");
        check(number == expected_number_,
              format("frame end number %d, expected %d", number, expected_number_));
        check(frame_buffer_ == number % 3, format("frame %d written to buffer %d", number, frame_buffer_));

        // The frame whose last active line ended most recently is the one just closed.
        Frame* source = nullptr;
        for (auto& frame : history_)
            if (frame->end_time <= now_)
                source = frame.get();
        if (playing_ && playing_->end_time <= now_)
            source = playing_.get();
        if (!source) {
            violation("frame end without a camera frame");
            return;
        }
        source->completed = true;
        source->number = number;
        expected_number_ = expected_number_ == kLastNumber ? 0 : expected_number_ + 1;
        ++completed_;
        if (g_verbose)
            std::printf("%10.3f us  frame end %d from camera frame %d\n", now_ / 1e6, number, source->id);

        const flow::Pyramid pyramid = flow::build_pyramid(source->image);
        int bad_words = 0, missing_rows = 0;
        for (int level = 0; level < 3; ++level)
            for (int row = 0; row < rows_per_level(level); ++row) {
                auto found = received_.find(level << 16 | row);
                if (found == received_.end() || int(found->second.size()) != words_per_row(level)) {
                    ++missing_rows;
                    continue;
                }
                for (int word = 0; word < words_per_row(level); ++word) {
                    uint32_t expected = 0;
                    for (int j = 0; j < 4; ++j)
                        expected |= uint32_t(pyramid[level].at(4 * word + j, row)) << (8 * j);
                    if (found->second[word] != expected && bad_words++ < 4)
                        std::printf("  frame %d level %d row %d word %d: 0x%08x, expected 0x%08x\n", number,
                                    level, row, word, found->second[word], expected);
                }
            }
        check(missing_rows == 0, format("frame %d: %d rows missing", number, missing_rows));
        check(bad_words == 0, format("frame %d (camera frame %d): %d pyramid words differ from the model",
                                     number, source->id, bad_words));
    }

    std::unique_ptr<Vcam_harness> top_;
    uint64_t now_ = 0;
    uint64_t cam_next_ = 1000;
    uint64_t ctrl_next_ = 3000;
    uint64_t mem_next_ = 2000;
    bool cam_stopped_ = false;
    double drift_amplitude_ = 0;
    double drift_period_ = 1;

    std::deque<std::unique_ptr<Frame>> pending_;
    std::unique_ptr<Frame> playing_;
    std::vector<std::unique_ptr<Frame>> history_;
    size_t play_index_ = 0;
    uint16_t last_pins_ = 0;
    bool idle_lock_ = true;
    bool start_at_release_ = false;
    bool release_seen_ = false;
    int release_delay_ = 0;

    uint64_t mem_cycles_ = 0;
    int mem_reset_left_ = 0;
    int reset_n_left_ = 0;
    int init_left_ = kSdramInitCycles;
    bool sdram_forced_low_ = false;
    uint64_t stall_from_ = kNever;
    uint64_t stall_until_ = kNever;

    bool frame_open_ = false;
    bool row_open_ = false;
    int words_left_ = 0;
    int row_key_ = 0;
    int frame_buffer_ = 0;
    std::map<int, std::vector<uint32_t>> received_;
    int expected_number_ = 0;
    int completed_ = 0;
    int abort_entries_ = 0;
    int violations_ = 0;
    uint64_t frame_done_pulses_ = 0;
    uint64_t frame_abort_pulses_ = 0;

    uint64_t run_ = 0;
    uint64_t longest_run_ = 0;
    uint64_t line_entries_ = 0;
    uint64_t busiest_line_ = 0;
    uint64_t entries_total_ = 0;
    uint64_t since_line_end_ = 0;
    uint64_t longest_tail_ = 0;

    bool last_heartbeat_ = false;
    uint64_t since_toggle_ = 0;
    uint64_t heartbeat_errors_ = 0;
    uint64_t heartbeat_toggles_ = 0;
};

// REGISTERS
constexpr int kSoftReset = 0x03;
constexpr int kStatus = 0x04;
constexpr int kFramesAborted = 0x09;
constexpr int kAbortCause = 0x10;

// SCENARIOS
class Suite {
public:
    explicit Suite(uint32_t seed) : rng_(seed) {}

    void power_up()
    {
        bench_.run_for(5000000);
        check(bench_.top().cam_rst, "cam in reset after RESET_N");
        bench_.run_until([&] { return !bench_.top().cam_rst; }, 2000000000ull);
        check(!bench_.top().cam_rst, "cam leaves reset once the camera has returned");

        // The camera returns within 13 us, before the SDRAM initialization ends.
        bench_.run_until([&] { return bench_.top().tb_sdram_ready != 0; }, 100000000ull);
        const uint32_t status = bench_.read_register(kStatus);
        check((status & 0x3) == 0x3, format("STATUS shows SDRAM ready and camera present (%08x)", status));
    }

    std::unique_ptr<Frame> frame(const Timing& timing) { return make_frame(next_id_++, timing, rng_); }

    // Frames in flight when a scenario starts are let out first.
    void settle()
    {
        bench_.run_frames();
        bench_.run_for(200000000);
    }

    void expect_aborts(int more, uint32_t cause, uint32_t mask, const std::string& what)
    {
        if (g_verbose)
            std::printf("%10.3f us  check: %s\n", bench_.now() / 1e6, what.c_str());
        aborts_ += more;
        const uint32_t counted = bench_.read_register(kFramesAborted);
        const uint32_t got = bench_.read_register(kAbortCause);
        check(counted == uint32_t(aborts_), format("%s: FRAMES_ABORTED %u, expected %d", what.c_str(), counted, aborts_));
        check((got & mask) == cause, format("%s: ABORT_CAUSE 0x%02x, expected 0x%02x under mask 0x%02x",
                                            what.c_str(), got, cause, mask));
    }

    void expect_outcome(const Frame* frame, bool completed, const std::string& what)
    {
        check(frame->completed == completed,
              format("%s: camera frame %d %s", what.c_str(), frame->id, frame->completed ? "completed" : "not completed"));
    }

    // Queue frames, run them out and return pointers into the history.
    std::vector<const Frame*> play(std::vector<std::unique_ptr<Frame>> frames)
    {
        std::vector<int> ids;
        for (auto& frame : frames) {
            ids.push_back(frame->id);
            bench_.queue(std::move(frame));
        }
        bench_.run_frames();
        bench_.run_for(50000000);
        return lookup(ids);
    }

    std::vector<const Frame*> lookup(const std::vector<int>& ids)
    {
        std::vector<const Frame*> found;
        for (int id : ids)
            for (auto& frame : bench_.history())
                if (frame->id == id)
                    found.push_back(frame.get());
        return found;
    }

    Bench bench_;
    std::mt19937 rng_;
    int next_id_ = 0;
    int aborts_ = 0;
};

void short_suite(Suite& suite)
{
    Bench& bench = suite.bench_;
    const Timing nominal = nominal_timing();

    suite.power_up();
    suite.settle();
    const int base_number = bench.next_number();

    // NORMAL FRAMES
    {
        std::vector<std::unique_ptr<Frame>> frames;
        for (int index = 0; index < 4; ++index)
            frames.push_back(suite.frame(nominal));
        auto played = suite.play(std::move(frames));
        for (auto* frame : played)
            suite.expect_outcome(frame, true, "nominal timing");
        check(played[3]->number == base_number + 3, "four consecutive frame numbers");
        suite.expect_aborts(0, 0, 0, "nominal timing");
    }

    // MINIMUM BLANKING
    {
        Timing tight = nominal;
        tight.h_total = kWidth + 1;
        tight.first_active = 2;
        tight.vsync_cycles = 4;
        tight.v_total = kLines + 3;
        std::vector<std::unique_ptr<Frame>> frames;
        frames.push_back(suite.frame(tight));
        frames.push_back(suite.frame(tight));
        auto played = suite.play(std::move(frames));
        suite.expect_outcome(played[0], true, "one-cycle horizontal blanking");
        suite.expect_outcome(played[1], true, "one-cycle horizontal blanking");
    }

    // DRIFTING CLOCK
    {
        bench.set_drift(0.04, 3.0e8);
        std::vector<std::unique_ptr<Frame>> frames;
        for (int index = 0; index < 3; ++index)
            frames.push_back(suite.frame(nominal));
        auto played = suite.play(std::move(frames));
        for (auto* frame : played)
            suite.expect_outcome(frame, true, "clock drifting by 4%");
        bench.set_drift(0, 1);
        suite.expect_aborts(0, 0, 0, "drifting clock");
    }

    // CAM_LOCK DROP
    {
        const int aborts_before = bench.abort_entries();
        const int number_before = bench.next_number();
        auto broken = suite.frame(nominal);
        force_low(*broken, kLock, cycle_of(nominal, 5, 100), 50);
        std::vector<std::unique_ptr<Frame>> frames;
        frames.push_back(std::move(broken));
        for (int index = 0; index < 4; ++index)
            frames.push_back(suite.frame(nominal));
        auto played = suite.play(std::move(frames));
        suite.expect_outcome(played[0], false, "CAM_LOCK low at line 5");
        // The cam reset that follows the lost lock may flush the abort entry from the FIFO.
        check(bench.abort_entries() <= aborts_before + 1, "CAM_LOCK abort sends at most one abort entry");
        suite.expect_aborts(1, 0x01, 0x3F, "CAM_LOCK low");
        bench.run_until([&] { return !bench.top().cam_rst; }, 2000000000ull);
        auto after = suite.play([&] {
            std::vector<std::unique_ptr<Frame>> more;
            more.push_back(suite.frame(nominal));
            more.push_back(suite.frame(nominal));
            return more;
        }());
        check(after[1]->completed && after[1]->number >= 0, "capture resumes after the camera returns");
        int first = -1;
        for (auto* frame : played)
            if (frame->completed && first < 0)
                first = frame->number;
        for (auto* frame : after)
            if (frame->completed && first < 0)
                first = frame->number;
        check(first == number_before, format("aborted frame takes no number (next complete frame is %d, expected %d)",
                                             first, number_before));
        suite.expect_aborts(0, 0x01, 0x3F, "camera return adds no abort");
    }

    // CAM_PASS LOW
    {
        auto in_line = suite.frame(nominal);
        force_low(*in_line, kPass, cycle_of(nominal, 7, 600), 10);
        auto in_blank = suite.frame(nominal);
        force_low(*in_blank, kPass, cycle_of(nominal, 7, 1300), 200);
        std::vector<std::unique_ptr<Frame>> frames;
        frames.push_back(std::move(in_line));
        frames.push_back(std::move(in_blank));
        frames.push_back(suite.frame(nominal));
        auto played = suite.play(std::move(frames));
        suite.expect_outcome(played[0], false, "CAM_PASS low in an active line");
        suite.expect_outcome(played[1], true, "CAM_PASS low in horizontal blanking");
        suite.expect_outcome(played[2], true, "frame after a CAM_PASS abort");
        suite.expect_aborts(1, 0x02, 0x3F, "CAM_PASS low");
    }

    // GEOMETRY
    {
        Timing short_line = nominal;
        short_line.samples[3] = kWidth - 1;
        Timing long_line = nominal;
        long_line.samples[9] = kWidth + 1;
        Timing few_lines = nominal;
        few_lines.active = kLines - 4;
        Timing extra_line = nominal;
        extra_line.active = kLines + 1;
        std::vector<std::unique_ptr<Frame>> frames;
        frames.push_back(suite.frame(short_line));
        frames.push_back(suite.frame(long_line));
        frames.push_back(suite.frame(few_lines));
        frames.push_back(suite.frame(nominal));
        frames.push_back(suite.frame(extra_line));
        auto played = suite.play(std::move(frames));
        suite.expect_outcome(played[0], false, "line of 1279 samples");
        suite.expect_outcome(played[1], false, "line of 1281 samples");
        suite.expect_outcome(played[2], false, "frame with 4 lines missing");
        suite.expect_outcome(played[3], true, "frame started by the early VSYNC");
        suite.expect_outcome(played[4], true, "frame with an extra line after the last active line");
        suite.expect_aborts(3, 0x08, 0x3F, "geometry");
    }

    // VSYNC BEFORE THE LAST ROWS ARE OUT
    {
        Timing no_blank = nominal;
        no_blank.h_total = 1400;
        no_blank.v_total = no_blank.first_active + kLines;
        std::vector<std::unique_ptr<Frame>> frames;
        frames.push_back(suite.frame(no_blank));
        frames.push_back(suite.frame(nominal));
        frames.push_back(suite.frame(nominal));
        auto played = suite.play(std::move(frames));
        suite.expect_outcome(played[0], true, "frame followed at once by VSYNC");
        suite.expect_outcome(played[1], false, "frame whose VSYNC came during the last rows");
        suite.expect_outcome(played[2], true, "next frame");
        suite.expect_aborts(1, 0x08, 0x3F, "VSYNC too early");
    }

    // WRITE FIFO OVERFLOW
    {
        const int aborts_before = bench.abort_entries();
        std::vector<std::unique_ptr<Frame>> frames;
        frames.push_back(suite.frame(nominal));
        frames.push_back(suite.frame(nominal));
        for (auto& frame : frames)
            bench.queue(std::move(frame));
        bench.run_until([&] { return bench.playing() && bench.playing_cycle() > cycle_of(nominal, 4, 0); },
                        100000000000ull);
        bench.stall_reader(bench.now(), bench.now() + 150000000);
        bench.run_frames();
        bench.run_for(50000000);
        auto played = suite.lookup({suite.next_id_ - 2, suite.next_id_ - 1});
        suite.expect_outcome(played[0], false, "reader stalled for 150 us");
        suite.expect_outcome(played[1], true, "frame after the overflow");
        check(bench.abort_entries() == aborts_before + 1, "overflow sends one abort entry after the stall");
        suite.expect_aborts(1, 0x10, 0x3F, "write FIFO overflow");
    }

    // MEM RESET DURING CAPTURE
    {
        std::vector<std::unique_ptr<Frame>> frames;
        frames.push_back(suite.frame(nominal));
        frames.push_back(suite.frame(nominal));
        for (auto& frame : frames)
            bench.queue(std::move(frame));
        bench.run_until([&] { return bench.playing() && bench.playing_cycle() > cycle_of(nominal, 8, 0); },
                        100000000000ull);
        bench.mem_reset_pulse(20);
        bench.run_frames();
        bench.run_for(50000000);
        auto played = suite.lookup({suite.next_id_ - 2, suite.next_id_ - 1});
        suite.expect_outcome(played[0], false, "mem reset at line 8");
        suite.expect_outcome(played[1], true, "frame after the mem reset");
        // The reset also drops pyr_ready, so the overflow bit may come with it.
        suite.expect_aborts(1, 0x20, 0x2F, "mem reset");
    }

    // SDRAM NOT READY AT VSYNC
    {
        std::vector<std::unique_ptr<Frame>> frames;
        frames.push_back(suite.frame(nominal));
        frames.push_back(suite.frame(nominal));
        bench.set_sdram_ready(false);
        for (auto& frame : frames)
            bench.queue(std::move(frame));
        bench.run_until([&] { return bench.playing() && bench.playing_cycle() > cycle_of(nominal, 2, 0); },
                        100000000000ull);
        bench.set_sdram_ready(true);
        bench.run_frames();
        bench.run_for(50000000);
        auto played = suite.lookup({suite.next_id_ - 2, suite.next_id_ - 1});
        suite.expect_outcome(played[0], false, "SDRAM not ready at VSYNC");
        suite.expect_outcome(played[1], true, "frame after SDRAM ready");
        suite.expect_aborts(1, 0x20, 0x3F, "SDRAM not ready");
    }

    // STOPPED CAMERA CLOCK
    {
        const int number_before = bench.next_number();
        std::vector<std::unique_ptr<Frame>> frames;
        frames.push_back(suite.frame(nominal));
        for (auto& frame : frames)
            bench.queue(std::move(frame));
        bench.run_until([&] { return bench.playing() && bench.playing_cycle() > cycle_of(nominal, 6, 0); },
                        100000000000ull);
        bench.stop_cam_clock();
        bench.run_for(150000000);
        check(bench.top().cam_rst, "cam held in reset while CAM_PCLK is stopped");
        suite.expect_aborts(1, 0x04, 0x3F, "stopped clock");
        bench.start_cam_clock();
        bench.run_frames();
        bench.run_until([&] { return !bench.top().cam_rst; }, 2000000000ull);
        std::vector<std::unique_ptr<Frame>> more;
        more.push_back(suite.frame(nominal));
        more.push_back(suite.frame(nominal));
        auto played = suite.play(std::move(more));
        suite.expect_outcome(played[1], true, "capture after the clock returned");
        check(played[0]->completed && played[0]->number == number_before,
              "frame numbers continue after the stopped clock");
        suite.expect_aborts(0, 0x04, 0x3F, "clock return adds no abort");
    }

    // SOFT CAM RESET
    {
        const int number_before = bench.next_number();
        std::vector<std::unique_ptr<Frame>> frames;
        frames.push_back(suite.frame(nominal));
        frames.push_back(suite.frame(nominal));
        for (auto& frame : frames)
            bench.queue(std::move(frame));
        bench.run_until([&] { return bench.playing() && bench.playing_cycle() > cycle_of(nominal, 8, 0); },
                        100000000000ull);
        bench.write_register(kSoftReset, 0x1);
        bench.run_frames();
        bench.run_for(50000000);
        auto played = suite.lookup({suite.next_id_ - 2, suite.next_id_ - 1});
        suite.expect_outcome(played[0], false, "soft cam reset during capture");
        suite.expect_outcome(played[1], true, "frame after the soft reset");
        check(played[1]->number == number_before, "frame counter kept through the soft reset");
        suite.expect_aborts(1, 0x00, 0x3F, "soft cam reset");
    }

    // VSYNC IN THE FIRST CYCLE AFTER A CAM RESET
    // Every line of this frame comes after the reset, which must not cost it.
    {
        const int number_before = bench.next_number();
        bench.start_at_release();
        bench.queue(suite.frame(nominal));
        bench.write_register(kSoftReset, 0x1);
        bench.run_frames();
        bench.run_for(50000000);
        auto played = suite.lookup({suite.next_id_ - 1});
        suite.expect_outcome(played[0], true, "VSYNC edge in the first cycle after a soft cam reset");
        check(played[0]->number == number_before, "frame after the soft cam reset takes the next number");
        suite.expect_aborts(0, 0x00, 0x00, "soft cam reset between frames");
    }

    // FRAME NUMBER WRAP
    // The counter is deposited up to two frames before its last value, and a CAM_LOCK
    // abort follows 65531. The frame end check compares every number and its pyramid
    // buffer (number mod 3).
    {
        const int start = kLastNumber - 2 + bench.next_number() % 3;
        bench.deposit_frame_number(start);
        std::vector<std::unique_ptr<Frame>> frames;
        for (int number = start; number <= kLastNumber; ++number)
            frames.push_back(suite.frame(nominal));
        auto broken = suite.frame(nominal);
        force_low(*broken, kLock, cycle_of(nominal, 3, 10), 20);
        frames.push_back(std::move(broken));
        auto played = suite.play(std::move(frames));
        bench.run_until([&] { return !bench.top().cam_rst; }, 2000000000ull);
        auto after = suite.play([&] {
            std::vector<std::unique_ptr<Frame>> more;
            more.push_back(suite.frame(nominal));
            more.push_back(suite.frame(nominal));
            return more;
        }());

        std::vector<int> numbers;
        std::string listed;
        for (auto* frame : played)
            listed += format(" %d", frame->number);
        for (auto* frame : after) {
            listed += format(" %d", frame->number);
            if (frame->completed)
                numbers.push_back(frame->number);
        }
        bool before_wrap = played.back()->completed == false;
        for (size_t index = 0; index + 1 < played.size(); ++index)
            before_wrap = before_wrap && played[index]->number == start + int(index);
        check(before_wrap, format("frames %d to %d, then an abort (numbers%s)", start, kLastNumber, listed.c_str()));
        check(!numbers.empty() && numbers[0] == 0 && (numbers.size() < 2 || numbers[1] == 1),
              format("counter wraps from %d to 0 (numbers%s)", kLastNumber, listed.c_str()));
        suite.expect_aborts(1, 0x01, 0x3F, "CAM_LOCK low after frame 65531");
    }

    // VSYNC WHILE CAPTURE ARMS
    // SDRAM ready and the mem reset flag take three cam cycles to fill after a cam reset. A
    // VSYNC edge in those cycles must still give a complete frame and no abort.
    for (int delay = 1; delay <= 4; ++delay) {
        bench.start_at_release(delay);
        bench.queue(suite.frame(nominal));
        bench.write_register(kSoftReset, 0x1);
        bench.run_frames();
        bench.run_for(50000000);
        auto played = suite.lookup({suite.next_id_ - 1});
        const std::string what = format("VSYNC edge %d cam cycles after a soft cam reset", delay);
        suite.expect_outcome(played[0], true, what);
        suite.expect_aborts(0, 0x00, 0x00, what);
    }

    // PLL B LOSS DURING CAPTURE
    // ctrl is reset, and the watchdog starts again with the camera absent, which holds cam in
    // reset and cuts the frame. That abort sets no ABORT_CAUSE bit.
    {
        std::vector<std::unique_ptr<Frame>> frames;
        frames.push_back(suite.frame(nominal));
        frames.push_back(suite.frame(nominal));
        for (auto& frame : frames)
            bench.queue(std::move(frame));
        bench.run_until([&] { return bench.playing() && bench.playing_cycle() > cycle_of(nominal, 8, 0); },
                        100000000000ull);
        bench.set_core_lock(false);
        bench.run_for(5000000);
        bench.set_core_lock(true);
        bench.run_frames();
        bench.run_for(50000000);
        auto played = suite.lookup({suite.next_id_ - 2, suite.next_id_ - 1});
        suite.expect_outcome(played[0], false, "PLL B loss during capture");
        suite.expect_outcome(played[1], true, "frame after the PLL B loss");
        suite.expect_aborts(1, 0x00, 0x3F, "PLL B loss during capture");
    }

    // CLOCK BACK JUST BEFORE THE WATCHDOG
    // CAM_PCLK stops in an active line right after a heartbeat toggle and runs again shortly
    // before the 64 us timeout of that toggle. The next toggle comes after the timeout, so the
    // camera is declared lost with the clock running, and the frame is one watchdog abort.
    for (const double lead : {2.4, 1.0, 0.2}) {
        const std::string what = format("clock back %.1f us before the watchdog", lead);
        // Each lead is judged on its own count.
        suite.aborts_ = int(bench.read_register(kFramesAborted));
        std::vector<std::unique_ptr<Frame>> frames;
        frames.push_back(suite.frame(nominal));
        frames.push_back(suite.frame(nominal));
        for (auto& frame : frames)
            bench.queue(std::move(frame));
        bench.run_until([&] { return bench.playing() && bench.playing_cycle() > cycle_of(nominal, 6, 0); },
                        100000000000ull);
        const uint64_t toggles = bench.heartbeat_toggles();
        bench.run_until([&] { return bench.heartbeat_toggles() != toggles; }, 10000000);
        bench.stop_cam_clock();
        bench.run_for(uint64_t((64.0 - lead) * 1e6));
        const bool present = !bench.top().cam_rst;
        bench.start_cam_clock();
        const uint64_t restart = bench.now();
        bench.run_until([&] { return bench.top().cam_rst != 0; }, 5000000);
        check(present && bench.top().cam_rst,
              format("%s: camera %s at the restart, cam reset %.2f us after it", what.c_str(),
                     present ? "present" : "already lost", (bench.now() - restart) / 1e6));
        bench.run_frames();
        bench.run_for(50000000);
        auto played = suite.lookup({suite.next_id_ - 2, suite.next_id_ - 1});
        suite.expect_outcome(played[0], false, what);
        suite.expect_outcome(played[1], true, "frame after the " + what);
        suite.expect_aborts(1, 0x04, 0x3F, what);
    }

    check(bench.violations() == 0, "pyramid port rules kept");
    check(bench.heartbeat_errors() == 0 && bench.heartbeat_toggles() > 100,
          format("heartbeat toggles every %llu cam cycles through every reset (%llu toggles, %llu errors)",
                 (unsigned long long)kHeartbeatCycles, (unsigned long long)bench.heartbeat_toggles(), (unsigned long long)bench.heartbeat_errors()));
    check(bench.frame_done_pulses() == uint64_t(bench.frames_completed()),
          "one frame_done pulse per frame end");
    std::printf("rate: busiest line %llu entries, longest run %llu cycles, frame end %llu cycles after the last line\n",
                (unsigned long long)bench.busiest_line(), (unsigned long long)bench.longest_run(),
                (unsigned long long)bench.longest_tail());

    // RESET_N IN MID-FRAME
    // Everything starts again: the counters read zero and the next complete frame is 0.
    {
        std::vector<std::unique_ptr<Frame>> frames;
        frames.push_back(suite.frame(nominal));
        frames.push_back(suite.frame(nominal));
        for (auto& frame : frames)
            bench.queue(std::move(frame));
        bench.run_until([&] { return bench.playing() && bench.playing_cycle() > cycle_of(nominal, 8, 0); },
                        100000000000ull);
        bench.reset_n_pulse(200);
        suite.aborts_ = 0;
        suite.power_up();
        bench.run_frames();
        bench.run_for(50000000);
        auto cut = suite.lookup({suite.next_id_ - 2, suite.next_id_ - 1});
        suite.expect_outcome(cut[0], false, "RESET_N at line 8");
        std::vector<std::unique_ptr<Frame>> more;
        more.push_back(suite.frame(nominal));
        more.push_back(suite.frame(nominal));
        auto played = suite.play(std::move(more));
        int first = -1;
        for (auto* frame : cut)
            if (frame->completed && first < 0)
                first = frame->number;
        for (auto* frame : played)
            if (frame->completed && first < 0)
                first = frame->number;
        check(played[1]->completed && first == 0,
              format("first complete frame after RESET_N is number %d, expected 0", first));
        suite.expect_aborts(0, 0x00, 0x3F, "counters cleared by RESET_N");
    }
}

void full_suite(Suite& suite)
{
    Bench& bench = suite.bench_;
    const Timing nominal = nominal_timing();

    suite.power_up();
    suite.settle();
    bench.clear_rates();

    bench.set_drift(0.02, 7.0e9);
    std::vector<std::unique_ptr<Frame>> frames;
    for (int index = 0; index < 3; ++index)
        frames.push_back(suite.frame(nominal));
    auto played = suite.play(std::move(frames));
    for (auto* frame : played)
        suite.expect_outcome(frame, true, "1600 x 1000 frame");
    check(played[2]->number == played[0]->number + 2, "consecutive frame numbers");

    const uint64_t per_frame = uint64_t(kLines) * 321 + kLines / 2 * 161 + kLines / 4 * 81 + 1;
    check(bench.entries_total() == 3 * per_frame,
          format("%llu entries for three frames, expected %llu", (unsigned long long)bench.entries_total(),
                 (unsigned long long)(3 * per_frame)));
    std::printf("rate: %llu entries per frame, %.2f per 1600-sample line, busiest line %llu, longest run %llu cycles, "
                "frame end %llu cycles after the last line\n",
                (unsigned long long)per_frame, double(per_frame) / kLines, (unsigned long long)bench.busiest_line(),
                (unsigned long long)bench.longest_run(), (unsigned long long)bench.longest_tail());
    check(bench.busiest_line() < 1600, "busiest line needs fewer entries than cycles");
    suite.expect_aborts(0, 0, 0, "full-size frames");
    check(bench.violations() == 0, "pyramid port rules kept");
    check(bench.heartbeat_errors() == 0, format("heartbeat toggles every %llu cam cycles", (unsigned long long)kHeartbeatCycles));
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    std::string suite_name = kLines == 800 ? "full" : "short";
    uint32_t seed = 1;
    for (int index = 1; index < argc; ++index) {
        if (!std::strcmp(argv[index], "--seed") && index + 1 < argc)
            seed = uint32_t(std::strtoul(argv[++index], nullptr, 0));
        else if (!std::strcmp(argv[index], "--verbose"))
            g_verbose = true;
    }

    Suite suite(seed);
    if (suite_name == "full")
        full_suite(suite);
    else
        short_suite(suite);

    std::printf("%d passed, %d failed\n", g_passed, g_failed);
    return g_failed == 0 ? 0 : 1;
}
