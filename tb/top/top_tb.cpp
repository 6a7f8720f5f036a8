#include "Vtop_tb.h"
#include "flowmodel.h"
#include "stats_check.h"
#include "svdpi.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <memory>
#include <set>
#include <sstream>
#include <string>
#include <vector>

namespace {

// OUTPUT TIMING
constexpr int kWidth = 1280;
constexpr int kLineClocks = 1400;
constexpr int kHsyncFirst = 1300;
constexpr int kHsyncClocks = 40;
constexpr int kLeadLines = 4;
constexpr int kVsyncLines = 2;
constexpr double kOutPeriod = 62500.0 / 3.0;  // ps
constexpr double kLineTime = kLineClocks * kOutPeriod;

// CAMERA TIMING
constexpr int kSamplesPerLine = 1600;
constexpr int kFirstActiveLine = 4;
constexpr double kSamplePeriod = 62500.0 / 3.0;

// LIMITS
constexpr double kUs = 1e6;  // ps
constexpr double kMs = 1e9;
constexpr double kTriggerAllowance = 10 * kUs;           // T while no search runs as the capture ends
constexpr double kTriggerAllowanceSearching = 50 * kUs;  // T while the search of the frame before runs
constexpr double kLatencyLimit = 50 * kMs;
constexpr double kCounterSettle = 60 * kUs;
constexpr double kPrefill = 0.3 * kMs;
constexpr double kReturnEarliest = 10 * kUs;  // camera return after an outage ends, watchdog window
constexpr double kReturnLatest = 12.9 * kUs;
constexpr double kCtrlRelease = 8 * kUs;  // latest ctrl release after RESET_N, PLL B lock included
constexpr double kSettle = 20 * kUs;
constexpr double kWatchdogTime = 64 * kUs;  // deserializer settling time before the first CAM_VSYNC captured
constexpr double kCoreClock = 90e6;
constexpr double kBytesPerCommand = 32;      // BL8 of 32-bit words
constexpr double kAvailableBandwidth = 372;  // MB/s at 70% efficiency
constexpr int kRing = 1 << 14;
constexpr int kFlowArea = 0x1B0000;  // word address of flow buffer 0, above the pyramid buffers

// RESULTS
int checks = 0;
int failures = 0;
int printed = 0;
std::map<std::string, int> failures_by_kind;
bool finished = false;

std::string text(const char* format, ...)
{
    char buffer[1024];
    va_list arguments;
    va_start(arguments, format);
    std::vsnprintf(buffer, sizeof buffer, format, arguments);
    va_end(arguments);
    return buffer;
}

void check(bool ok, const std::string& message)
{
    ++checks;
    if (ok) {
        std::printf("PASS %s\n", message.c_str());
        return;
    }
    ++failures;
    if (printed++ < 100)
        std::printf("FAIL %s\n", message.c_str());
}

void failure(const std::string& message) { check(false, message); }

// Repeated faults of one kind are counted but printed only three times.
void failure_of_kind(const std::string& kind, const std::string& message)
{
    if (failures_by_kind[kind]++ < 3)
        failure(message + (failures_by_kind[kind] == 3 ? " (further ones counted, not printed)" : ""));
    else {
        ++checks;
        ++failures;
    }
}

void note(const std::string& message) { std::printf("     %s\n", message.c_str()); }

double in_ms(double ps) { return ps / kMs; }
double in_us(double ps) { return ps / kUs; }

// CONFIGURATION
struct Config {
    int active_lines = 800;
    long output_delay = 384000;
    long free_run_period = 1680000;
    int camera_lines = 1000;
} config;

double delay_time() { return config.output_delay * kOutPeriod; }
double frame_time();

// SCENARIO
enum class Class { kNone, kBlank, kExact, kPartial };

const char* class_name(Class value)
{
    switch (value) {
    case Class::kNone: return "not triggered";
    case Class::kBlank: return "not searched";
    case Class::kExact: return "valid";
    case Class::kPartial: return "search aborted";
    }
    return "?";
}

struct SoftReset {
    int frame, line, domains;
    double delay;  // ps after the line starts
    bool taken = false;
    bool at_trigger = false;  // last SCLK edge placed lead ps before the frame's trigger reaches out
    double lead = 0;
    bool judged = false;
};

// A core soft reset placed at a trigger is taken up at this line of its frame and held before its
// last SCLK edge, so that no other SPI frame delays it.
constexpr int kTriggerResetLine = kFirstActiveLine + 20;
constexpr double kPlacement = 25e3;  // ps, the out trigger comes on a 20.8 ns clock
constexpr int kAfterSearch = 0x100;  // with the domains: written once STATUS.SEARCH_BUSY reads 0

struct Outage {
    double from, to;
    bool clock;  // stopped clock, otherwise CAM_LOCK low
};

// RESET_N pulse or loss of lock of a PLL, placed at a camera line
enum { kResetPulse = 1, kMemLockLoss = 2, kCoreLockLoss = 3 };

struct Disturbance {
    int frame, line, kind;
    double duration;  // ps
    bool taken = false;
};

struct Abort {
    int frame;
    double time;
    int cause;  // ABORT_CAUSE bit, -1 when the specification names none
};

// A capture cut by a cam soft reset or by the camera restart after a ctrl reset sets no
// ABORT_CAUSE bit.
constexpr int kNoCause = 6;

// IRQ_STATUS bits by position
constexpr int kIrqBits = 13;
constexpr unsigned kIrqUsed = 0x1fff;
const char* kIrqNames[kIrqBits] = {"frame_valid_sent",   "frame_invalid_sent", "camera_lost",     "camera_returned",
                                   "capture_aborted",    "search_aborted",     "trigger_ignored", "statistics_ready",
                                   "flow_write_overrun", "frame_captured",     "line_late",       "frame_dropped",
                                   "trigger_lost"};

struct Scenario {
    std::string path, name, scene;
    int frames = 0;
    double start_us = 4000;
    int spi = 1, control = 3, texture_threshold = 160, irq_enable = kIrqUsed, irq_arm_us = 1600;
    int register_sweep = 0;
    int period_rule = 0;    // count the frames lost to short trigger periods
    int late_rule = 0;      // LATE_LINES equal to the zero lines of frames searched into level 0
    int restart_before_timeout = 0;  // every clock stop must end before the watchdog fires
    int first_number = -1;  // deposited into the capture's frame counter, -1 for none
    int reset_us = 2;       // RESET_N low from time zero
    int spi_release = 0;    // 1 first frame at the ctrl reset release, 2 frame across it
    std::map<int, int> frame_lines;
    std::map<int, int> camera_lines;  // whole camera frame, blanking included
    std::map<int, int> line_length;   // samples per camera line
    std::map<std::pair<int, int>, int> line_samples;
    std::set<std::pair<int, int>> pass_drops;
    std::map<std::pair<int, int>, double> clock_stops;  // ps
    std::map<std::pair<int, int>, double> lock_drops;
    std::map<int, int> align;
    int burst_rows = 0, burst_samples = 0;  // first rows of every frame at a shorter line
    std::vector<SoftReset> resets;
    std::vector<Disturbance> disturbances;
    unsigned irq_required = 0, irq_forbidden = 0;
} scenario;

int lines_of(int frame)
{
    const auto found = scenario.frame_lines.find(frame);
    return found == scenario.frame_lines.end() ? config.active_lines : found->second;
}

int camera_lines_of(int frame)
{
    const auto found = scenario.camera_lines.find(frame);
    return found == scenario.camera_lines.end() ? config.camera_lines : found->second;
}

int frame_line_samples(int frame)
{
    const auto found = scenario.line_length.find(frame);
    return found == scenario.line_length.end() ? kSamplesPerLine : found->second;
}

double line_time(int frame) { return frame_line_samples(frame) * kSamplePeriod; }
double frame_time() { return config.camera_lines * kSamplesPerLine * kSamplePeriod; }

int parse_line(const std::string& token)
{
    if (token.rfind("active+", 0) == 0)
        return kFirstActiveLine + std::stoi(token.substr(7));
    if (token.rfind("end+", 0) == 0)
        return kFirstActiveLine + config.active_lines + std::stoi(token.substr(4));
    return std::stoi(token);
}

bool read_scenario(const std::string& path)
{
    std::ifstream file(path);
    if (!file) {
        failure("cannot open scenario " + path);
        return false;
    }
    scenario.path = path;
    const size_t slash = path.find_last_of('/');
    scenario.name = path.substr(slash == std::string::npos ? 0 : slash + 1);
    scenario.name = scenario.name.substr(0, scenario.name.find('.'));

    std::string line;
    for (int number = 1; std::getline(file, line); ++number) {
        line = line.substr(0, line.find('#'));
        std::istringstream words(line);
        std::vector<std::string> word;
        for (std::string item; words >> item;)
            word.push_back(item);
        if (word.empty())
            continue;
        const std::string where = text("%s:%d", path.c_str(), number);
        try {
            const std::string& key = word[0];
            auto need = [&](size_t count) {
                if (word.size() != count + 1)
                    throw std::invalid_argument(key + " takes " + std::to_string(count) + " values");
            };
            if (key == "scene") {
                need(1);
                scenario.scene = word[1];
            } else if (key == "frames") {
                need(1);
                scenario.frames = std::stoi(word[1]);
            } else if (key == "start_us") {
                need(1);
                scenario.start_us = std::stod(word[1]);
            } else if (key == "spi") {
                need(1);
                scenario.spi = word[1] == "on";
            } else if (key == "register_sweep") {
                need(1);
                scenario.register_sweep = word[1] == "on";
            } else if (key == "period_rule") {
                need(1);
                scenario.period_rule = word[1] == "on";
            } else if (key == "late_rule") {
                need(1);
                scenario.late_rule = word[1] == "on";
            } else if (key == "restart_before_timeout") {
                need(1);
                scenario.restart_before_timeout = word[1] == "on";
            } else if (key == "control") {
                need(1);
                scenario.control = std::stoi(word[1], nullptr, 0);
            } else if (key == "texture_threshold") {
                need(1);
                scenario.texture_threshold = std::stoi(word[1], nullptr, 0);
            } else if (key == "irq_enable") {
                need(1);
                scenario.irq_enable = std::stoi(word[1], nullptr, 0);
            } else if (key == "reset_us") {
                need(1);
                scenario.reset_us = std::stoi(word[1]);
            } else if (key == "spi_release") {
                need(1);
                const std::map<std::string, int> modes = {{"first", 1}, {"across", 2}};
                if (!modes.count(word[1]))
                    throw std::invalid_argument("spi_release is first or across");
                scenario.spi_release = modes.at(word[1]);
            } else if (key == "first_number") {
                // The buffer index is 0 before the first frame, so the number must be too, mod 3.
                need(1);
                scenario.first_number = std::stoi(word[1]);
                if (scenario.first_number < 0 || scenario.first_number > 65531 || scenario.first_number % 3 != 0)
                    throw std::invalid_argument("first_number must be a multiple of 3 in 0..65531");
            } else if (key == "stop_clock" || key == "drop_lock") {
                need(3);
                const auto position = std::make_pair(std::stoi(word[1]), parse_line(word[2]));
                (key == "stop_clock" ? scenario.clock_stops : scenario.lock_drops)[position] = std::stod(word[3]) * kUs;
            } else if (key == "drop_pass") {
                need(2);
                scenario.pass_drops.insert({std::stoi(word[1]), parse_line(word[2])});
            } else if (key == "frame_lines") {
                need(2);
                scenario.frame_lines[std::stoi(word[1])] = std::stoi(word[2]);
            } else if (key == "camera_lines") {
                need(2);
                scenario.camera_lines[std::stoi(word[1])] = std::stoi(word[2]);
            } else if (key == "line_length") {
                // The interface accepts any blanking with at least one sample between lines.
                need(2);
                scenario.line_length[std::stoi(word[1])] = std::stoi(word[2]);
                if (scenario.line_length[std::stoi(word[1])] <= kWidth)
                    throw std::invalid_argument("line_length must exceed 1280 samples");
            } else if (key == "line_samples") {
                need(3);
                scenario.line_samples[{std::stoi(word[1]), parse_line(word[2])}] = std::stoi(word[3]);
            } else if (key == "camera_burst") {
                need(2);
                scenario.burst_rows = std::stoi(word[1]);
                scenario.burst_samples = std::stoi(word[2]);
                const long rest = long(config.camera_lines - kFirstActiveLine) * kSamplesPerLine -
                                  long(scenario.burst_rows) * scenario.burst_samples;
                const int slow_rows = config.active_lines - scenario.burst_rows;
                if (scenario.burst_rows < 1 || slow_rows < 1 || scenario.burst_samples <= kWidth ||
                    rest / slow_rows < kWidth + 250)
                    throw std::invalid_argument("camera_burst needs 1 to ACTIVE_LINES - 1 rows of more than 1280 "
                                                "samples, and room for 250 blank samples after every other row");
            } else if (key == "align_free_run") {
                need(2);
                scenario.align[std::stoi(word[1])] = std::stoi(word[2]);
            } else if (key == "soft_reset") {
                // An optional fourth value is after_search, which writes once STATUS.SEARCH_BUSY
                // reads 0, or delays the write by that many us after the line starts.
                if (word.size() != 5)
                    need(3);
                const bool after_search = word.size() == 5 && word[4] == "after_search";
                const std::map<std::string, int> domains = {{"cam", 1}, {"mem", 2}, {"core", 4}, {"out", 8}};
                if (!domains.count(word[1]))
                    throw std::invalid_argument("unknown domain " + word[1]);
                const double delay = word.size() == 5 && !after_search ? std::stod(word[4]) * kUs : 0;
                scenario.resets.push_back({std::stoi(word[2]), parse_line(word[3]),
                                           domains.at(word[1]) | (after_search ? kAfterSearch : 0), delay});
            } else if (key == "core_reset_at_trigger") {
                need(2);
                const double lead = std::stod(word[2]) * 1e3;
                if (std::fabs(lead) > 2 * kUs)
                    throw std::invalid_argument("core_reset_at_trigger takes at most 2000 ns either side");
                scenario.resets.push_back({std::stoi(word[1]), kTriggerResetLine, 4, 0, false, true, lead});
            } else if (key == "pll_loss" || key == "reset_n") {
                const bool pll = key == "pll_loss";
                need(pll ? 4 : 3);
                if (pll && word[1] != "mem" && word[1] != "core")
                    throw std::invalid_argument("pll_loss is of mem or core");
                const int kind = !pll ? kResetPulse : word[1] == "mem" ? kMemLockLoss : kCoreLockLoss;
                const size_t at = pll ? 2 : 1;
                scenario.disturbances.push_back(
                    {std::stoi(word[at]), parse_line(word[at + 1]), kind, std::stod(word[at + 2]) * kUs});
            } else if (key == "irq_required" || key == "irq_forbidden") {
                for (size_t index = 1; index < word.size(); ++index) {
                    int bit = -1;
                    for (int name = 0; name < kIrqBits; ++name)
                        if (kIrqNames[name] && word[index] == kIrqNames[name])
                            bit = name;
                    if (bit < 0)
                        throw std::invalid_argument("unknown interrupt " + word[index]);
                    (key == "irq_required" ? scenario.irq_required : scenario.irq_forbidden) |= 1u << bit;
                }
            } else if (!stats::scenario_key(word, config.active_lines))
                throw std::invalid_argument("unknown key " + key);
        } catch (const std::exception& error) {
            failure(where + ": " + error.what());
            return false;
        }
    }
    if (scenario.frames <= 0) {
        failure(path + ": no frames");
        return false;
    }
    // The last active line needs a line after it, which gives the 250 samples to CAM_VSYNC
    // that capture needs.
    for (const auto& [frame, lines] : scenario.camera_lines)
        if (lines < kFirstActiveLine + lines_of(frame) + 1) {
            failure(text("%s: camera frame %d of %d lines leaves no line after its active lines", path.c_str(),
                         frame, lines));
            return false;
        }
    return true;
}

// MODEL RESULTS
struct ModelFrame {
    bool present = false, triggered = false, searched = false, temporal = false, valid = false;
    int number = -1;
    std::vector<uint32_t> flowd;                  // only for valid frames
    std::array<std::vector<uint32_t>, 3> stored;  // levels searched to the end
    int textured = 0;
};

struct ModelRun {
    std::string name;
    bool present = false;
    std::vector<ModelFrame> frames;
} runs[3];  // main, alternative, clean

constexpr int kMain = 0, kAlternative = 1, kClean = 2;

std::vector<uint32_t> read_words(const std::string& path, bool& ok)
{
    std::ifstream file(path, std::ios::binary);
    std::vector<uint32_t> words;
    if (!file) {
        ok = false;
        return words;
    }
    std::vector<char> bytes((std::istreambuf_iterator<char>(file)), std::istreambuf_iterator<char>());
    words.resize(bytes.size() / 4);
    for (size_t index = 0; index < words.size(); ++index)
        words[index] = uint32_t(uint8_t(bytes[4 * index])) | uint32_t(uint8_t(bytes[4 * index + 1])) << 8 |
                       uint32_t(uint8_t(bytes[4 * index + 2])) << 16 | uint32_t(uint8_t(bytes[4 * index + 3])) << 24;
    ok = true;
    return words;
}

bool load_run(ModelRun& run, const std::string& dir, const std::string& name, bool required)
{
    run.name = name;
    run.frames.assign(scenario.frames, ModelFrame{});
    for (int frame = 0; frame < scenario.frames; ++frame) {
        ModelFrame& result = run.frames[frame];
        std::ifstream status(text("%s/frame_%04d.txt", dir.c_str(), frame));
        if (!status) {
            if (required || frame > 0)
                failure(text("%s run: no result for frame %d in %s", name.c_str(), frame, dir.c_str()));
            return false;
        }
        std::string key;
        int value;
        while (status >> key >> value) {
            if (key == "triggered") result.triggered = value;
            else if (key == "number") result.number = value;
            else if (key == "searched") result.searched = value;
            else if (key == "temporal_used") result.temporal = value;
            else if (key == "valid") result.valid = value;
        }
        result.present = true;
        bool ok = true;
        if (result.valid) {
            result.flowd = read_words(text("%s/flowd_%04d.bin", dir.c_str(), frame), ok);
            if (!ok || result.flowd.size() != size_t(kWidth) * config.active_lines) {
                failure(text("%s run: FLOW_D words of frame %d missing or of the wrong size", name.c_str(), frame));
                return false;
            }
        }
        for (int level = 0; level < 3; ++level) {
            bool found = true;
            result.stored[level] = read_words(text("%s/stored_%04d_%d.bin", dir.c_str(), frame, level), found);
            const size_t expected = size_t((kWidth >> level) / 8 * 3) * (config.active_lines >> level);
            if (found && result.stored[level].size() != expected) {
                failure(text("%s run: stored vectors of frame %d level %d have the wrong size", name.c_str(), frame,
                             level));
                return false;
            }
        }
        const auto& level0 = result.stored[0];
        for (size_t word = 0; word + 2 < level0.size(); word += 3) {
            uint16_t vectors[8];
            flow::unpack_group(&level0[word], vectors);
            for (uint16_t vector : vectors)
                result.textured += flow::stored_textured(vector);
        }
    }
    run.present = true;
    return true;
}

Class model_class(int run, int frame)
{
    const ModelFrame& result = runs[run].frames[frame];
    if (!result.triggered)
        return Class::kNone;
    if (!result.searched)
        return Class::kBlank;
    return result.valid ? Class::kExact : Class::kPartial;
}

bool runs_differ(int frame)
{
    if (!runs[kAlternative].present)
        return false;
    const ModelFrame& a = runs[kMain].frames[frame];
    const ModelFrame& b = runs[kAlternative].frames[frame];
    return model_class(kMain, frame) != model_class(kAlternative, frame) || a.number != b.number ||
           a.flowd != b.flowd || a.stored != b.stored;
}

int chain = -1;  // run followed by the device once the alternatives have been told apart

std::vector<int> runs_for(int frame)
{
    if (chain >= 0)
        return {chain};
    if (!runs_differ(frame))
        return {kMain};
    return {kMain, kAlternative};
}

int followed() { return chain >= 0 ? chain : kMain; }

bool triggered_in_any(int frame)
{
    return runs[kMain].frames[frame].triggered ||
           (runs[kAlternative].present && runs[kAlternative].frames[frame].triggered);
}

// SEQUENCE AND CAMERA
flow::Sequence sequence;

struct CameraFrame {
    double begin = -1, last_line_end = -1, end = -1;
    bool output_seen = false, output_valid = false;
    double output_first = -1, output_end = -1;
    int chosen_run = -1;
    bool have_cycles = false;
    uint32_t cycles[3] = {0, 0, 0};
    bool compared = false;
};

std::vector<CameraFrame> camera;

// SEARCH PROGRESS
// Per frame number: the start of each level and the last pixel of level-0 rows 0 and 1 in
// each tile, in ps.
struct SearchTimes {
    double level_start[3] = {-1, -1, -1};
    double row_done[4][2] = {{-1, -1}, {-1, -1}, {-1, -1}, {-1, -1}};
};
std::map<int, SearchTimes> searches;

// Core search busy as (from, to), to -1 while it lasts. The netlist keeps no such name, so a
// gate-level run reports none and every frame gets the 10 us bound.
std::vector<std::pair<double, double>> search_spans;

bool search_running(double time)
{
    for (const auto& span : search_spans)
        if (time >= span.first && (span.second < 0 || time < span.second))
            return true;
    return false;
}

// T of the frame schedule for camera frame k, from the search state at its last input line
double trigger_allowance(int k)
{
    return search_running(camera[k].last_line_end) ? kTriggerAllowanceSearching : kTriggerAllowance;
}

int camera_frame_now = -1, camera_line_now = -1, camera_row_now = -1;
double reset_release = 0;
std::vector<Outage> outages;
std::vector<Abort> aborts;
std::vector<double> out_resets, mem_resets;
std::vector<double> watchdog_timeouts;
std::vector<std::pair<double, double>> stopped_mem_resets;  // (reset, return of CAM_PCLK)
std::vector<double> pyramid_writes;  // write commands into the three pyramid buffers

// Counters and frame numbers start again at the last release of RESET_N. PLL losses are
// kept as (from, to) by kind.
double epoch = 0;
std::vector<double> reset_n_pulses;
std::map<int, std::vector<std::pair<double, double>>> lock_losses;

bool lock_lost_near(int kind, double from, double to)
{
    for (const auto& loss : lock_losses[kind])
        if (to >= loss.first && from <= loss.second)
            return true;
    return false;
}

bool in_capture(int frame, int line) { return frame >= 0 && line < kFirstActiveLine + lines_of(frame); }

// Outages that start within the settling time after the one before are one loss at the pins.
// Until every outage of the scenario has happened the count is -1.
int camera_losses_at_pins()
{
    if (outages.size() != scenario.clock_stops.size() + scenario.lock_drops.size())
        return -1;
    int losses = 0;
    double ended = -1;
    for (const Outage& outage : outages) {
        losses += ended < 0 || outage.from >= ended + kSettle;
        ended = std::max(ended, outage.to);
    }
    return losses;
}

// A burst frame sends its first rows at the shorter line and spreads the others over the rest
// of the nominal frame, so that the frame rate stays and capture runs at its highest rate
// right after the trigger of the frame before.
int line_length(int frame, int line)
{
    const int row = line - kFirstActiveLine;
    if (scenario.burst_rows == 0 || row < 0)
        return frame_line_samples(frame);
    if (row < scenario.burst_rows)
        return scenario.burst_samples;
    const int rows = lines_of(frame);
    if (row >= rows)
        return 0;
    const long rest = long(config.camera_lines - kFirstActiveLine) * kSamplesPerLine -
                      long(scenario.burst_rows) * scenario.burst_samples;
    const int slow_rows = rows - scenario.burst_rows;
    const long each = rest / slow_rows;
    return int(row == rows - 1 ? rest - each * (slow_rows - 1) : each);
}

// BANDWIDTH
std::vector<uint32_t> bandwidth_bins;  // column commands per microsecond

double bytes_between(double from, double to)
{
    double bytes = 0;
    for (long bin = std::max(0L, long(from / kUs)); bin < long(to / kUs) && bin < long(bandwidth_bins.size()); ++bin)
        bytes += bandwidth_bins[bin] * kBytesPerCommand;
    return bytes;
}

double rate_between(double from, double to)
{
    return to > from ? bytes_between(from, to) / ((to - from) / 1e12) / 1e6 : 0;
}

// OUTPUT SINK
struct Line {
    int64_t start = 0, length = 0;
    double time = 0;
    bool active = false, blank = false, vsync = false, frame_valid = false, zero = true;
    bool next_vsync = false;  // the line ended because FLOW_VSYNC rose
    int high_de = 0, first_de = -1;
    std::vector<uint32_t> data;
};

struct Option {
    int run;
    Class cls;
    int errors = 0;
    std::string first_error;
    int matched = 0;
};

struct OutFrame {
    bool open = false, locked = false, cuts_free_run = false, classified = false;
    int camera = -1, lead = 0, lines = 0, zero_lines = 0, data_lines = 0;
    int64_t vsync_clock = 0;
    double vsync_time = 0, first_active = 0, last_line_time = 0;
    bool fv_fell = false, last_fv = false;
    std::vector<Option> options;
};

struct Ended {
    double time;
    bool locked, valid, complete;
    int camera;
};

struct Sink {
    std::vector<uint8_t> flags = std::vector<uint8_t>(kRing);
    std::vector<uint32_t> data = std::vector<uint32_t>(kRing);
    std::vector<double> times = std::vector<double>(kRing);
    int64_t index = 0, line_start = -1, lines_seen = 0, last_frame_start = -1;
    bool previous_hsync = false, previous_vsync = false, previous_de = false;
    bool gap_reported = false, pending_irregular = false, free_run_cut = false;
    bool relaxed = true;  // after RESET_N or an out reset
    double relaxed_from = 0, last_free_run_vsync = -1, last_frame_time = 0;
    enum { kIdle, kLead, kActive } state = kIdle;
    OutFrame frame;
    std::vector<Ended> ended;
    std::vector<std::pair<double, double>> locked_windows;
    int invalid_locked_lines = 0, free_run_frames = 0;
    std::vector<double> late_lines;   // zero lines of locked frames after their level-0 start
    std::vector<double> latencies;
} sink;

// Lines inside this window are listed, for finding the cause of a line fault.
double trace_from = -1, trace_to = -1;

bool near_out_reset(double from, double to)
{
    for (double reset : out_resets)
        if (to >= reset - 2 * kUs && from <= reset + 5 * kUs)
            return true;
    return false;
}

std::string entry_text(uint32_t entry)
{
    return text("0x%05x (vx %d, vy %d, code %d)", entry, flow::entry_vx(entry), flow::entry_vy(entry),
                flow::entry_confidence(entry));
}

void option_error(Option& option, const std::string& message)
{
    if (option.errors++ == 0)
        option.first_error = message;
}

void evaluate_line(Option& option, const OutFrame& frame, int row, const Line& line)
{
    const ModelFrame& model = runs[option.run].frames[frame.camera];
    const ModelFrame& clean = runs[kClean].frames[frame.camera];
    auto compare = [&](const std::vector<uint32_t>& expected, const char* source) {
        if (expected.empty()) {
            option_error(option, text("line %d carries data, the %s run has none", row, source));
            return;
        }
        int mismatches = 0, first = -1;
        for (int x = 0; x < kWidth; ++x)
            if (line.data[x] != expected[size_t(row) * kWidth + x] && mismatches++ == 0)
                first = x;
        if (mismatches == 0) {
            ++option.matched;
            return;
        }
        option_error(option, text("line %d has %d words unlike the %s run, first x %d: %s, expected %s", row,
                                  mismatches, source, first, entry_text(line.data[first]).c_str(),
                                  entry_text(expected[size_t(row) * kWidth + first]).c_str()));
    };

    switch (option.cls) {
    case Class::kNone:
        option_error(option, "the output locked to a frame that gives no trigger");
        break;
    case Class::kExact:
        if (!line.frame_valid)
            option_error(option, text("line %d sent with FLOW_FRAME_VALID low", row));
        compare(model.flowd, runs[option.run].name.c_str());
        break;
    case Class::kBlank:
        if (line.frame_valid)
            option_error(option, text("line %d sent with FLOW_FRAME_VALID high", row));
        if (!line.zero)
            option_error(option, text("line %d carries data in a frame that was not searched", row));
        break;
    case Class::kPartial:
        if (line.zero) {
            if (line.frame_valid)
                option_error(option, text("zero line %d sent with FLOW_FRAME_VALID high", row));
        } else
            compare(clean.flowd, "clean");
        break;
    }
}

void start_frame(const Line& line, bool cutting)
{
    OutFrame& frame = sink.frame;
    frame = OutFrame{};
    frame.open = true;
    frame.vsync_clock = line.start;
    frame.vsync_time = line.time;
    frame.cuts_free_run = cutting;
    sink.gap_reported = false;
}

// A frame is told apart at its first active line, because the FLOW_VSYNC line of a frame
// that cuts a free-running frame may be short. A locked frame starts D after its trigger,
// which follows the last input line, and a free-running frame starts FREE_RUN_PERIOD
// after the frame before. Frame starts are taken 4 lines before the first active line.
void classify_frame(const Line& line)
{
    OutFrame& frame = sink.frame;
    frame.classified = true;
    frame.first_active = line.time;
    const int64_t start_clock = line.start - kLeadLines * kLineClocks;
    const double start_time = line.time - kLeadLines * kLineTime;

    int best = -1;
    double best_delta = 0;
    for (int k = 0; k < int(camera.size()); ++k) {
        if (camera[k].last_line_end < 0 || camera[k].output_seen)
            continue;
        const double delta = frame.first_active - delay_time() - camera[k].last_line_end;
        const double window = triggered_in_any(k) ? 300 * kUs : trigger_allowance(k) + kUs;
        if (delta >= -kUs && delta <= window && (best < 0 || std::fabs(delta) < std::fabs(best_delta))) {
            best = k;
            best_delta = delta;
        }
    }

    if (best >= 0) {
        frame.locked = true;
        frame.camera = best;
        camera[best].output_seen = true;
        camera[best].output_first = frame.first_active;
        for (int run : runs_for(best))
            frame.options.push_back({run, model_class(run, best)});
        sink.locked_windows.push_back({frame.vsync_time, frame.first_active + config.active_lines * kLineTime});
        const double allowance = trigger_allowance(best);
        if (best_delta < 0 || best_delta > allowance)
            failure(text("first active line of the output for camera frame %d starts %.2f us after D following "
                         "its last input line, allowed 0 to %.2f us",
                         best, in_us(best_delta), in_us(allowance)));
        if (allowance > kTriggerAllowance)
            note(text("the search of the frame before still ran at the last input line of camera frame %d, so its "
                      "output may start up to %.0f us after D following that line, and it starts %.2f us after",
                      best, in_us(allowance), in_us(best_delta)));
        if (frame.cuts_free_run)
            note(text("the free-running frame is cut by the locked frame of camera frame %d, whose first active "
                      "line starts %.2f us after D following its last input line, with FLOW_VSYNC from %d clocks "
                      "before it",
                      best, in_us(best_delta), int(line.start - frame.vsync_clock)));
    } else {
        ++sink.free_run_frames;
        if (sink.relaxed) {
            const double since = start_time - sink.relaxed_from;
            if (since > (config.free_run_period + 300) * kOutPeriod)
                failure(text("first free-running frame after a reset starts %.3f ms after it, period %.3f ms",
                             in_ms(since), in_ms(config.free_run_period * kOutPeriod)));
        } else {
            const int64_t since = start_clock - sink.last_frame_start;
            if (std::llabs(since - config.free_run_period) > 2)
                failure_of_kind("free-run period",
                                text("free-running frame at %.3f ms starts %lld clocks after the previous frame, "
                                     "expected %ld",
                                     in_ms(start_time), (long long)since, config.free_run_period));
        }
        sink.last_free_run_vsync = start_time;
    }
    sink.last_frame_start = start_clock;
    sink.last_frame_time = start_time;
    sink.relaxed = false;
    stats::frame_started(start_time, frame.first_active + config.active_lines * kLineTime, frame.locked, frame.camera);
}

int end_frame(bool complete, bool by_reset)
{
    OutFrame& frame = sink.frame;
    if (!frame.open)
        return 0;
    frame.open = false;
    const double end_time = frame.last_line_time + kLineTime;
    const bool valid = complete && frame.locked && frame.last_fv && !frame.fv_fell;
    sink.ended.push_back({end_time, frame.locked, valid, complete, frame.camera});

    if (!frame.locked) {
        stats::frame_ended(end_time, false, -1, kMain);
        if (!complete && !frame.cuts_free_run && !by_reset)
            note(text("free-running frame cut after %d lines", frame.lines));
        return 1;
    }

    const int k = frame.camera;
    const int number = runs[followed()].frames[k].number;
    camera[k].output_end = end_time;
    camera[k].output_valid = valid;

    for (Option& option : frame.options) {
        if (!complete && !by_reset)
            option_error(option, text("frame cut after %d active lines", frame.lines));
        if (complete && option.cls == Class::kExact && !valid)
            option_error(option, "frame not valid at the end of its last line");
        if (complete && option.cls == Class::kPartial && valid)
            option_error(option, "frame valid although its search was aborted");
    }

    // The lines before an out reset were sent before anything could abort the search,
    // so a frame cut by the reset is held to the valid run where there is one, and it
    // does not choose between the runs.
    if (by_reset)
        for (Option& option : frame.options)
            if (option.cls != Class::kExact &&
                std::any_of(frame.options.begin(), frame.options.end(),
                            [](const Option& other) { return other.cls == Class::kExact; }))
                option_error(option, "cut by the out reset");

    int chosen = -1, passing = 0;
    for (size_t index = 0; index < frame.options.size(); ++index)
        if (frame.options[index].errors == 0 && passing++ == 0)
            chosen = int(index);
    if (passing == 1 && frame.options.size() > 1 && chain < 0 && !by_reset) {
        chain = frame.options[chosen].run;
        note(text("the device follows the %s run from camera frame %d on", runs[chain].name.c_str(), k));
    }
    if (chosen >= 0)
        camera[k].chosen_run = frame.options[chosen].run;
    stats::frame_ended(end_time, valid, k, chosen >= 0 ? camera[k].chosen_run : kMain);

    const Option& shown = chosen >= 0 ? frame.options[chosen] : frame.options[0];
    std::string summary = text("output for camera frame %d (number %d, %s in the %s run): %d lines, %d with data, "
                               "%d zero, %s",
                               k, number, class_name(shown.cls), runs[shown.run].name.c_str(), frame.lines,
                               frame.data_lines, frame.zero_lines,
                               !complete ? "cut" : valid ? "valid" : "invalid");
    if (chosen < 0) {
        for (const Option& option : frame.options)
            summary += text("; against the %s run: %s (%d faults)", runs[option.run].name.c_str(),
                            option.first_error.c_str(), option.errors);
    }
    check(chosen >= 0, summary);

    if (valid) {
        const double latency = end_time - camera[k].last_line_end;
        const double formula = trigger_allowance(k) + delay_time() + config.active_lines * kLineTime;
        sink.latencies.push_back(latency);
        bool ok = latency <= formula;
        std::string limits = text("T + D + %d lines = %.3f ms with T %.0f us", config.active_lines, in_ms(formula),
                                  in_us(trigger_allowance(k)));
        if (config.active_lines == 800) {
            ok = ok && latency <= kLatencyLimit;
            limits += text(", limit %.1f ms", in_ms(kLatencyLimit));
        }
        check(ok, text("latency of camera frame %d from its last input line to its last flow line %.3f ms (%s)", k,
                       in_ms(latency), limits.c_str()));
    }
    return 1;
}

// The search of camera frame k had started level 0 by the given time.
bool level0_started(int k, double time)
{
    const auto found = searches.find(runs[followed()].frames[k].number);
    return found != searches.end() && found->second.level_start[0] >= camera[k].last_line_end &&
           found->second.level_start[0] < time;
}

void active_line(const Line& line)
{
    OutFrame& frame = sink.frame;
    if (!frame.classified)
        classify_frame(line);
    const int row = frame.lines++;
    frame.last_line_time = line.time;
    frame.last_fv = line.frame_valid;
    if (!frame.locked) {
        if (line.frame_valid)
            failure_of_kind("free-run valid", text("FLOW_FRAME_VALID high in a free-running frame at %.3f ms",
                                                   in_ms(line.time)));
        if (!line.zero)
            failure_of_kind("free-run data", text("data in a free-running frame at %.3f ms", in_ms(line.time)));
        return;
    }
    if (line.frame_valid && frame.fv_fell)
        failure_of_kind("valid rose", text("FLOW_FRAME_VALID rose again in line %d at %.3f ms", row, in_ms(line.time)));
    if (!line.frame_valid)
        frame.fv_fell = true;
    if (line.zero) {
        ++frame.zero_lines;
        ++sink.invalid_locked_lines;
        if (level0_started(frame.camera, line.time))
            sink.late_lines.push_back(line.time);
    } else
        ++frame.data_lines;
    for (Option& option : frame.options)
        evaluate_line(option, frame, row, line);
}

int frame_machine(const Line& line, bool tolerant)
{
    int result = 0;
    if (tolerant) {
        if (sink.frame.open)
            result |= end_frame(false, true);
        sink.state = Sink::kIdle;
        sink.relaxed = true;
        sink.relaxed_from = line.time;
        sink.pending_irregular = false;
        return result;
    }
    if (sink.pending_irregular && !line.vsync)
        failure_of_kind("irregular line", text("line of irregular length before %.3f ms is not followed by FLOW_VSYNC",
                                               in_ms(line.time)));
    sink.pending_irregular = false;
    const bool regular = line.length == kLineClocks;

    switch (sink.state) {
    case Sink::kIdle:
        if (line.vsync) {
            if (!line.blank || !regular)
                failure_of_kind("lead line", text("FLOW_VSYNC line at %.3f ms is not a regular blank line",
                                                  in_ms(line.time)));
            start_frame(line, sink.free_run_cut);
            sink.free_run_cut = false;
            sink.frame.lead = 1;
            sink.state = Sink::kLead;
        } else {
            sink.free_run_cut = false;
            if (!line.blank)
                failure_of_kind("active outside frame", text("active line outside a frame at %.3f ms", in_ms(line.time)));
            if (!regular)
                sink.pending_irregular = true;
            const double line_end = line.time + line.length * kOutPeriod;
            const double reference = sink.relaxed ? sink.relaxed_from : sink.last_frame_time;
            const double limit = (config.free_run_period + (sink.relaxed ? 300 : 2) + kLineClocks) * kOutPeriod;
            if (!sink.gap_reported && line_end - reference > limit) {
                failure(text("no output frame started in the %.3f ms before %.3f ms", in_ms(line_end - reference),
                             in_ms(line_end)));
                sink.gap_reported = true;
            }
        }
        if (line.frame_valid)
            failure_of_kind("valid in blanking", text("FLOW_FRAME_VALID high in blanking at %.3f ms", in_ms(line.time)));
        break;

    case Sink::kLead: {
        const int lead = sink.frame.lead++;
        if (line.vsync != (lead < kVsyncLines))
            failure_of_kind("vsync lines", text("FLOW_VSYNC %s in lead line %d of the frame at %.3f ms",
                                                line.vsync ? "high" : "low", lead, in_ms(line.time)));
        if (!line.blank || line.frame_valid || !regular)
            failure_of_kind("lead line", text("lead line %d at %.3f ms is not a regular blank line", lead,
                                              in_ms(line.time)));
        if (sink.frame.lead == kLeadLines)
            sink.state = Sink::kActive;
        break;
    }

    case Sink::kActive:
        if (line.vsync) {
            const bool free_run = !sink.frame.locked;
            if (free_run && line.length > kLineClocks)
                failure_of_kind("vsync line", text("FLOW_VSYNC line of %lld clocks at %.3f ms",
                                                   (long long)line.length, in_ms(line.time)));
            result |= end_frame(false, false);
            start_frame(line, free_run);
            sink.frame.lead = 1;
            sink.state = Sink::kLead;
        } else if (!line.active && !sink.frame.locked && line.next_vsync && line.first_de == 0) {
            failure_of_kind("free-run cut", text("free-running frame cut inside its line %d after %d clocks of "
                                                 "FLOW_DE at %.3f ms, where the specification ends it with the "
                                                 "line in progress",
                                                 sink.frame.lines, line.high_de, in_ms(line.time)));
            result |= end_frame(false, false);
            sink.state = Sink::kIdle;
            sink.free_run_cut = true;
        } else if (!line.active) {
            failure_of_kind("frame stopped", text("line %d of the frame at %.3f ms is not active", sink.frame.lines,
                                                  in_ms(line.time)));
            result |= end_frame(false, false);
            sink.state = Sink::kIdle;
        } else {
            if (!regular)
                failure_of_kind("active length", text("active line of %lld clocks at %.3f ms",
                                                      (long long)line.length, in_ms(line.time)));
            active_line(line);
            if (sink.frame.lines == config.active_lines) {
                result |= end_frame(true, false);
                sink.state = Sink::kIdle;
            }
        }
        break;
    }
    return result;
}

int process_line(int64_t from, int64_t to, bool by_vsync)
{
    Line line;
    line.next_vsync = by_vsync;
    const bool first = sink.lines_seen++ == 0;
    from = std::max(from, std::max<int64_t>(0, sink.index - kRing + 1));
    line.start = from;
    line.length = to - from;
    line.time = sink.times[from % kRing];
    const bool tolerant = first || near_out_reset(line.time, line.time + line.length * kOutPeriod);

    int high_de = 0, first_de = -1, last_de = -1, high_vsync = 0, high_valid = 0, first_hsync = -1, high_hsync = 0;
    bool hsync_ok = true, zero_outside = true;
    line.data.assign(kWidth, 0);
    for (int64_t clock = 0; clock < line.length; ++clock) {
        const int64_t position = (from + clock) % kRing;
        const uint8_t flags = sink.flags[position];
        const uint32_t word = sink.data[position];
        const bool de = flags & 1, hsync = flags & 2, vsync = flags & 4, valid = flags & 8;
        if (hsync != (clock >= kHsyncFirst && clock < kHsyncFirst + kHsyncClocks))
            hsync_ok = false;
        if (hsync && first_hsync < 0)
            first_hsync = int(clock);
        high_hsync += hsync;
        if (de) {
            if (first_de < 0)
                first_de = int(clock);
            last_de = int(clock);
            if (high_de < kWidth)
                line.data[high_de] = word;
            ++high_de;
            if (word)
                line.zero = false;
        } else if (word)
            zero_outside = false;
        high_vsync += vsync;
        high_valid += valid;
    }
    line.high_de = high_de;
    line.first_de = first_de;
    line.active = high_de == kWidth && first_de == 0 && last_de == kWidth - 1;
    line.blank = high_de == 0;
    line.vsync = high_vsync == line.length;
    line.frame_valid = high_valid == line.length;

    // The line before a FLOW_VSYNC line may be shortened at either end where the
    // output takes up the timing of a new frame. A blank line cut at its end before clock
    // 1340 has no room for the pulse and carries none.
    const int tail = int(line.length) - (kLineClocks - kHsyncFirst);
    const bool end_aligned = high_hsync == kHsyncClocks && first_hsync == tail;
    const bool shortened = line.length < kLineClocks && high_de == 0 && (by_vsync || high_vsync == line.length);
    const bool no_room = by_vsync && line.length < kHsyncFirst + kHsyncClocks;
    if (!hsync_ok && shortened && (end_aligned || (high_hsync == 0 && (tail < 0 || no_room))))
        hsync_ok = true;

    if (line.time >= trace_from && line.time <= trace_to)
        note(text("line at %.6f ms: %lld clocks, FLOW_DE %d from %d, FLOW_HSYNC %d from %d, FLOW_VSYNC %d, "
                  "FLOW_FRAME_VALID %d, ended by %s",
                  in_ms(line.time), (long long)line.length, high_de, first_de, high_hsync, first_hsync, high_vsync,
                  high_valid, by_vsync ? "FLOW_VSYNC" : "a line start"));

    if (!tolerant) {
        if (!hsync_ok)
            failure_of_kind("hsync", text("FLOW_HSYNC high in %d clocks from clock %d of the %lld-clock line at %.3f ms, "
                                          "expected clocks 1300 to 1339",
                                          high_hsync, first_hsync, (long long)line.length, in_ms(line.time)));
        if (!line.active && !line.blank && !(by_vsync && first_de == 0))
            failure_of_kind("de", text("FLOW_DE high in %d clocks from clock %d of the line at %.3f ms", high_de,
                                       first_de, in_ms(line.time)));
        if (!zero_outside)
            failure_of_kind("data outside de", text("FLOW_D not zero outside FLOW_DE in the line at %.3f ms",
                                                    in_ms(line.time)));
        if (high_vsync != 0 && !line.vsync)
            failure_of_kind("vsync in line", text("FLOW_VSYNC changes within the line at %.3f ms", in_ms(line.time)));
        if (high_valid != 0 && !line.frame_valid)
            failure_of_kind("valid in line", text("FLOW_FRAME_VALID changes within the line at %.3f ms",
                                                  in_ms(line.time)));
    }
    return frame_machine(line, tolerant);
}

// REGISTER AND INTERRUPT CHECKS
unsigned irq_seen = 0, irq_low = 0, irq_released = 0, irq_clearing = 0;
int irq_reads = 0, irq_faults = 0;
bool sweeping = false;  // events forced by the register sweep are not scenario events

int last_snapshot_frame = -1;

// STORED VECTORS IN COMPARISON
int compare_frame = -1;
std::array<std::vector<uint32_t>, 3> compare_words;

// A trigger is ignored when it comes while a locked frame is pending, or when its own locked
// frame would start before the last one has ended. A locked frame starts D - 4 lines after
// its trigger, which follows the last input line by up to T.
bool ignored_by_output(int frame)
{
    const double lead = delay_time() - kLeadLines * kLineTime;
    const double trigger = camera[frame].last_line_end;
    for (const auto& window : sink.locked_windows)
        if (trigger + trigger_allowance(frame) >= window.first - lead && trigger + lead <= window.second)
            return true;
    return false;
}

// FRAMES LOST TO THE TRIGGER PERIOD
// The search of a frame ends at the next trigger and runs at most 16 rows ahead of the output,
// so it needs D + (ACTIVE_LINES - 16) lines after its trigger (30.87 ms at full size, 3.667 ms
// at 80 lines). A frame whose next trigger comes sooner is lost. Periods within the margin of
// that bound, which the last tile row and the trigger latency blur, are not judged.
void check_period_rule()
{
    const double needed = delay_time() + (config.active_lines - 16) * kLineTime;
    const double margin = 100 * kUs;
    int searched = 0, lost = 0, expected = 0, judged = 0;
    std::string periods;
    for (int k = 0; k + 1 < scenario.frames; ++k) {
        if (!runs[kMain].frames[k].searched || camera[k].last_line_end < 0 || camera[k + 1].last_line_end < 0 ||
            !triggered_in_any(k + 1))
            continue;
        const double period = camera[k + 1].last_line_end - camera[k].last_line_end;
        const bool was_lost = !camera[k].output_valid;
        ++searched;
        lost += was_lost;
        periods += text("%s%d: %.3f ms %s", periods.empty() ? "" : ", ", k, in_ms(period), was_lost ? "lost" : "kept");
        if (std::fabs(period - needed) < margin)
            continue;
        ++judged;
        expected += period < needed;
        if (was_lost != (period < needed))
            failure(text("camera frame %d with the next trigger %.3f ms later is %s, the bound of %.3f ms says %s", k,
                         in_ms(period), was_lost ? "lost" : "kept", in_ms(needed), period < needed ? "lost" : "kept"));
    }
    check(judged > 0 && lost == expected,
          text("frames lost to the trigger period: %d of %d searched frames with a next trigger, the bound of %.3f ms "
               "gives %d of the %d judged (%s)",
               lost, searched, in_ms(needed), expected, judged, periods.c_str()));
}

}  // namespace

// DPI FUNCTIONS
extern "C" {

int tb_open(const char* scenario_path, const char* sequence_path, const char* expect_dir, int active_lines,
            int output_delay, int free_run_period, int camera_lines)
{
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    config.active_lines = active_lines;
    config.output_delay = output_delay;
    config.free_run_period = free_run_period;
    config.camera_lines = camera_lines;

    if (!read_scenario(scenario_path))
        return 1;
    const std::string window = Verilated::threadContextp()->commandArgsPlusMatch("trace_lines=");
    if (!window.empty() && std::sscanf(window.c_str(), "+trace_lines=%lf:%lf", &trace_from, &trace_to) == 2) {
        trace_from *= kMs;
        trace_to *= kMs;
    }
    std::printf("scenario %s: %d camera frames of 1280 x %d, D %ld clocks, free-running period %ld clocks\n",
                scenario.name.c_str(), scenario.frames, active_lines, config.output_delay,
                config.free_run_period);

    try {
        sequence = flow::read_sequence(sequence_path);
    } catch (const std::exception& error) {
        failure(std::string("cannot read the sequence: ") + error.what());
        return 1;
    }
    if (sequence.width != kWidth || sequence.height != active_lines || int(sequence.frames.size()) < scenario.frames) {
        failure(text("sequence %s is %d x %d with %zu frames, the scenario needs %d x %d with %d", sequence_path,
                     sequence.width, sequence.height, sequence.frames.size(), kWidth, active_lines,
                     scenario.frames));
        return 1;
    }

    const std::string dir = expect_dir;
    if (!load_run(runs[kMain], dir + "/main", "model", true) || !load_run(runs[kClean], dir + "/clean", "clean", true))
        return 1;
    load_run(runs[kAlternative], dir + "/alt", "alternative", false);
    if (runs[kAlternative].present)
        note("an alternative model run is accepted where the outcome depends on timing");

    camera.assign(scenario.frames, CameraFrame{});
    if (!stats::open(dir, scenario.frames, runs[kAlternative].present,
                     scenario.spi && (scenario.irq_enable & 0x80)))
        return 1;
    return 0;
}

int tb_setting(const char* name)
{
    const std::string key = name;
    if (key == "frames") return scenario.frames;
    if (key == "spi") return scenario.spi;
    if (key == "control") return scenario.control;
    if (key == "texture_threshold") return scenario.texture_threshold;
    if (key == "irq_enable") return scenario.irq_enable;
    if (key == "irq_arm_us") return scenario.irq_arm_us;
    if (key == "register_sweep") return scenario.register_sweep;
    if (key == "outages") return camera_losses_at_pins();
    if (key == "first_number") return scenario.first_number;
    if (key == "reset_us") return scenario.reset_us;
    if (key == "spi_release") return scenario.spi_release;
    failure("unknown setting " + key);
    return 0;
}

long long tb_time_limit()
{
    const std::string given = Verilated::threadContextp()->commandArgsPlusMatch("time_limit_ms=");
    double cap = 0;
    if (!given.empty() && std::sscanf(given.c_str(), "+time_limit_ms=%lf", &cap) == 1 && cap > 0)
        return (long long)(cap * kMs);
    double limit = scenario.reset_us * kUs + scenario.start_us * kUs + scenario.frames * frame_time() + delay_time() +
                   (config.active_lines + 10) * kLineTime + 5 * kMs;
    for (const auto& stop : scenario.clock_stops)
        limit += stop.second;
    limit += scenario.align.size() * 2.0 * config.free_run_period * kOutPeriod;
    if (scenario.register_sweep)
        limit += 8 * kMs;
    return (long long)limit;
}

// Time by which the output of the last camera frame has ended
long long tb_tail_time(long long now)
{
    double last = double(now);
    for (const CameraFrame& state : camera)
        if (state.last_line_end >= 0)
            last = std::max(last, state.last_line_end + delay_time() + (config.active_lines + 2) * kLineTime + 50 * kUs);
    return (long long)last;
}

// CAMERA
long long tb_camera_frame_begin(int frame, long long now, long long)
{
    double wait = 0;
    if (frame == 0)
        wait = std::max(0.0, reset_release + scenario.start_us * kUs - now);

    const auto align = scenario.align.find(frame);
    if (align != scenario.align.end()) {
        const double lead = (kFirstActiveLine + lines_of(frame) - 1) * line_time(frame) + (kWidth + 1) * kSamplePeriod;
        double returned = now;
        for (const Outage& outage : outages)
            returned = std::max(returned, outage.to + 1.2 * kMs);
        if (sink.last_free_run_vsync < 0)
            failure(text("no free-running frame to place camera frame %d against", frame));
        else {
            const double period = config.free_run_period * kOutPeriod;
            const double offset = (kLeadLines + align->second) * kLineTime;
            double vsync = sink.last_free_run_vsync;
            while (vsync + offset - lead < std::max(now + 5 * kUs, returned))
                vsync += period;
            wait = vsync + offset - lead - now;
            note(text("camera frame %d is held back %.3f ms so that its trigger falls %d lines into the active part "
                      "of the free-running frame expected at %.3f ms",
                      frame, in_ms(wait), align->second, in_ms(vsync)));
        }
    }
    camera[frame].begin = now + wait;
    return (long long)wait;
}

int tb_camera_line(int frame, int line, long long time, int* samples, int* line_samples, int* pass_low,
                   long long* stop, long long* lock_low)
{
    const double now = double(time);
    const int lines = lines_of(frame);
    const int row = line >= kFirstActiveLine && line < kFirstActiveLine + lines ? line - kFirstActiveLine : -1;
    const auto position = std::make_pair(frame, line);

    const auto sample_count = scenario.line_samples.find(position);
    *samples = sample_count == scenario.line_samples.end() ? kWidth : sample_count->second;
    *line_samples = line_length(frame, line);
    *pass_low = scenario.pass_drops.count(position) ? 1 : 0;
    const auto stopped = scenario.clock_stops.find(position);
    *stop = stopped == scenario.clock_stops.end() ? 0 : (long long)stopped->second;
    const auto dropped = scenario.lock_drops.find(position);
    *lock_low = dropped == scenario.lock_drops.end() ? 0 : (long long)dropped->second;

    camera_frame_now = frame;
    camera_line_now = line;
    camera_row_now = row;

    // A capture is surely open when its CAM_VSYNC came the settling time after every outage before.
    bool armed = true;
    for (const Outage& outage : outages)
        armed = armed && camera[frame].begin >= outage.to + kSettle;
    if (*stop)
        outages.push_back({now, now + *stop, true});
    if (*lock_low)
        outages.push_back({now, now + *lock_low, false});
    if (row >= 0 && *samples != kWidth)
        aborts.push_back({frame, now + *line_samples * kSamplePeriod, 3});
    if (row >= 0 && *pass_low)
        aborts.push_back({frame, now + *line_samples * kSamplePeriod, 1});
    if (in_capture(frame, line) && *lock_low && armed)
        aborts.push_back({frame, now, 0});
    if (in_capture(frame, line) && *stop && armed)
        aborts.push_back({frame, now + 100 * kUs, 2});
    return row;
}

int tb_luma(int frame, int row, int x)
{
    if (frame < 0 || row < 0 || x >= kWidth || row >= sequence.height)
        return 0;
    return sequence.frames[frame].pixels[size_t(row) * kWidth + x];
}

void tb_camera_active_end(int frame, long long now)
{
    if (camera_row_now == lines_of(frame) - 1)
        camera[frame].last_line_end = double(now);
}

int tb_camera_lines(int frame)
{
    return camera_lines_of(frame);
}

void tb_camera_frame_end(int frame, long long now)
{
    camera[frame].end = double(now);
    if (lines_of(frame) != config.active_lines)
        aborts.push_back({frame, double(now), 3});
}

// HOST
int tb_soft_reset(int frame, int line, int* domains, long long* delay)
{
    for (SoftReset& reset : scenario.resets)
        if (!reset.taken && !reset.at_trigger && reset.frame == frame && reset.line == line) {
            reset.taken = true;
            *domains = reset.domains;
            *delay = (long long)reset.delay;
            return 1;
        }
    return 0;
}

int tb_trigger_reset(int frame, int line, long long* lead)
{
    for (SoftReset& reset : scenario.resets)
        if (!reset.taken && reset.at_trigger && reset.frame == frame && reset.line == line) {
            reset.taken = true;
            *lead = (long long)reset.lead;
            return 1;
        }
    return 0;
}

// The search has started when the sequencer took the trigger, one core edge after the crossing
// delivered it, before the core reset began. A reset that begins within that edge may count
// or not. A trigger that falls into the reset is dropped, which the scenario must avoid.
void tb_trigger_reset_result(int frame, long long lead, long long edge, long long out_at, long long core_at,
                             long long reset_from, long long reset_to, int before, int after, int irq_status)
{
    const double period = 1e12 / kCoreClock;
    const char* side = lead >= 0 ? "before" : "after";
    for (SoftReset& reset : scenario.resets)
        if (reset.at_trigger && reset.frame == frame)
            reset.judged = true;
    check(out_at >= 0 && std::fabs(double(out_at - edge) - double(lead)) <= kPlacement,
          text("last SCLK edge of the core soft reset %.0f ns %s the trigger of camera frame %d reached out, %.0f ns "
               "asked, within %.0f ns", std::fabs(double(out_at - edge)) / 1e3, out_at - edge >= 0 ? "before" : "after",
               frame, std::fabs(double(lead)) / 1e3, kPlacement / 1e3));
    const bool reset_seen = reset_from > edge && reset_from - edge < kUs && reset_to > reset_from;
    const bool dropped = core_at < 0 || (core_at >= reset_from && core_at <= reset_to);
    const bool started = reset_seen && !dropped && core_at + period < reset_from;
    const bool later = reset_seen && !dropped && core_at > reset_to;
    const bool either = reset_seen && !dropped && !started && !later;
    const bool raised = irq_status & (1 << 5);
    const int added = after - before;
    bool ok = reset_seen && !dropped;
    if (started)
        ok = ok && added == 1 && raised;
    else if (later)
        ok = ok && added == 0 && !raised;
    else if (either)
        ok = ok && ((added == 1 && raised) || (added == 0 && !raised));
    const std::string timing =
        !reset_seen ? std::string("no core reset seen after the write")
        : core_at < 0
            ? text("core reset %.0f to %.0f ns after the last SCLK edge, trigger dropped in it", (reset_from - edge) / 1e3,
                   (reset_to - edge) / 1e3)
            : text("trigger at the core %.0f ns and core reset %.0f to %.0f ns after the last SCLK edge",
                   (core_at - edge) / 1e3, (reset_from - edge) / 1e3, (reset_to - edge) / 1e3);
    const char* expected = started  ? "search started, SEARCHES_ABORTED +1 and SEARCH_ABORTED raised"
                           : later  ? "search not started, SEARCHES_ABORTED +0 and SEARCH_ABORTED not raised"
                           : either ? "reset within a core cycle of the start, either count"
                                    : "trigger outside the core reset";
    check(ok, text("core soft reset %.0f ns %s the trigger of camera frame %d: %s; SEARCHES_ABORTED %d to %d, "
                   "SEARCH_ABORTED %s, expected %s",
                   std::fabs(double(lead)) / 1e3, side, frame, timing.c_str(), before, after,
                   raised ? "raised" : "not raised", expected));
}

// Time left until CAM_PCLK runs again, 0 while it runs
long long tb_clock_stopped(long long now)
{
    for (const Outage& outage : outages)
        if (outage.clock && now >= outage.from && now < outage.to)
            return (long long)(outage.to - now);
    return 0;
}

void tb_watchdog_timeout(long long now) { watchdog_timeouts.push_back(double(now)); }

void tb_note_reset(long long now, int domains)
{
    stats::reset(double(now), domains);
    if (domains & 0x10) {
        reset_release = double(now);
        sink.relaxed_from = double(now);
        return;
    }
    note(text("soft reset 0x%x at %.3f ms, camera frame %d line %d", domains & 0xf, in_ms(now), camera_frame_now,
              camera_line_now));
    if (domains & kAfterSearch)
        check(sink.state == Sink::kActive && sink.frame.locked,
              text("soft reset after SEARCH_BUSY read 0 written at %.3f ms, in %s", in_ms(now),
                   sink.state == Sink::kActive && sink.frame.locked
                       ? text("active line %d of the output of camera frame %d", sink.frame.lines,
                              sink.frame.camera).c_str()
                       : "no active line of a locked frame"));
    const bool capturing = camera_frame_now >= 0 && camera_frame_now < scenario.frames &&
                           in_capture(camera_frame_now, camera_line_now);
    if (domains & 8)
        out_resets.push_back(double(now));
    if (domains & 2)
        mem_resets.push_back(double(now));
    if ((domains & 2) && tb_clock_stopped(now))
        stopped_mem_resets.push_back({double(now), double(now + tb_clock_stopped(now))});
    if (capturing && (domains & 2))
        aborts.push_back({camera_frame_now, double(now), 5});
    else if (capturing && (domains & 1))
        aborts.push_back({camera_frame_now, double(now), kNoCause});
}

int tb_disturbance(int frame, int line, int* kind, long long* duration)
{
    for (Disturbance& item : scenario.disturbances)
        if (!item.taken && item.frame == frame && item.line == line) {
            item.taken = true;
            *kind = item.kind;
            *duration = (long long)item.duration;
            return 1;
        }
    return 0;
}

// Returns 1 when a capture was open, which the disturbance aborts.
int tb_disturbance_begin(int kind, long long now)
{
    static const char* kNames[] = {"", "RESET_N", "loss of lock of PLL A", "loss of lock of PLL B"};
    note(text("%s from %.3f ms, camera frame %d line %d", kNames[kind], in_ms(now), camera_frame_now,
              camera_line_now));
    const bool capturing = camera_frame_now >= 0 && camera_frame_now < scenario.frames &&
                           in_capture(camera_frame_now, camera_line_now);
    lock_losses[kind].push_back({double(now), -1});
    if (kind == kResetPulse) {
        reset_n_pulses.push_back(double(now));
        out_resets.push_back(double(now));
    } else if (kind == kMemLockLoss && capturing)
        aborts.push_back({camera_frame_now, double(now), 5});
    else if (kind == kCoreLockLoss) {
        stats::reset(double(now), 0x20);
        if (capturing)
            aborts.push_back({camera_frame_now, double(now), kNoCause});
    }
    return capturing;
}

void tb_disturbance_end(int kind, long long now)
{
    lock_losses[kind].back().second = double(now);
    if (kind == kMemLockLoss)
        mem_resets.push_back(double(now));
    if (kind == kResetPulse) {
        out_resets.push_back(double(now));
        epoch = double(now);
        sink.invalid_locked_lines = 0;
        sink.late_lines.clear();
    }
}

void tb_sdram_ready(long long reset_time, long long low_from, long long high_at)
{
    const bool ok = low_from >= 0 && high_at >= 0 && high_at - reset_time >= 200 * kUs;
    check(ok, text("STATUS.SDRAM_READY after the mem reset at %.3f ms: %s", in_ms(reset_time),
                   low_from < 0   ? "never read low"
                   : high_at < 0  ? "still low after 1 ms"
                                  : text("low from %.1f us, high again %.1f us after the reset", in_us(low_from - reset_time),
                                         in_us(high_at - reset_time)).c_str()));
}

void tb_registers(long long start, int final_read, int status, int captured, int aborted, int valid, int invalid,
                  int late, int cycles2, int cycles1, int cycles0, int cause, int textured, int ignored)
{
    const double early = start - kCounterSettle, late_time = start + 250 * kUs;
    std::vector<std::string> issues;

    // frames triggered, by the end of their last input line, in a run that the device may still follow
    std::vector<std::string> capture_issues;
    for (int run : chain >= 0 ? std::vector<int>{chain} : std::vector<int>{kMain, kAlternative}) {
        if (!runs[run].present)
            continue;
        int captured_low = 0, captured_high = 0, number_low = -1, number_high = -1;
        for (int k = 0; k < scenario.frames; ++k) {
            if (!runs[run].frames[k].triggered || camera[k].last_line_end < epoch)
                continue;
            if (camera[k].last_line_end <= early) {
                ++captured_low;
                number_low = runs[run].frames[k].number;
            }
            if (camera[k].last_line_end <= late_time) {
                ++captured_high;
                number_high = runs[run].frames[k].number;
            }
        }
        std::vector<std::string> found;
        if (captured < captured_low || captured > captured_high)
            found.push_back(text("FRAMES_CAPTURED %d, expected %d to %d", captured, captured_low, captured_high));
        const int frame_number = uint32_t(status) >> 16;
        if (number_high >= 0 && frame_number != number_low && frame_number != number_high)
            found.push_back(text("STATUS.FRAME_NUMBER %d, expected %d", frame_number, number_high));
        if (found.empty() || capture_issues.empty())
            capture_issues = found;
        if (found.empty())
            break;
    }
    issues.insert(issues.end(), capture_issues.begin(), capture_issues.end());

    int valid_low = 0, valid_high = 0, invalid_low = 0, invalid_high = 0, last_valid = -1, last_valid_late = -1;
    for (const Ended& ended : sink.ended) {
        if (ended.time < epoch)
            continue;
        if (ended.valid) {
            valid_low += ended.time <= early;
            valid_high += ended.time <= late_time;
            if (ended.time <= early)
                last_valid = ended.camera;
            if (ended.time <= late_time)
                last_valid_late = ended.camera;
        } else {
            invalid_low += ended.complete && ended.time <= early;
            invalid_high += ended.time <= late_time;
        }
    }
    if (valid < valid_low || valid > valid_high)
        issues.push_back(text("FRAMES_VALID %d, expected %d to %d", valid, valid_low, valid_high));
    if (invalid < invalid_low || invalid > invalid_high)
        issues.push_back(text("FRAMES_INVALID %d, expected %d to %d", invalid, invalid_low, invalid_high));

    int aborted_low = 0, aborted_high = 0, last_cause = -2;
    double last_abort = -1;
    std::set<int> definite;
    for (const Abort& abort : aborts)
        if (abort.time >= epoch && abort.time <= early - 100 * kUs && !definite.count(abort.frame)) {
            definite.insert(abort.frame);
            ++aborted_low;
            if (abort.time > last_abort) {
                last_abort = abort.time;
                last_cause = abort.cause;
            }
        }
    for (int k = 0; k < scenario.frames; ++k)
        if (!runs[kMain].frames[k].triggered && camera[k].begin >= epoch && camera[k].begin <= late_time)
            ++aborted_high;
    if (aborted < aborted_low || aborted > aborted_high)
        issues.push_back(text("FRAMES_ABORTED %d, expected %d to %d", aborted, aborted_low, aborted_high));
    bool later_abort_possible = false;
    for (int k = 0; k < scenario.frames; ++k)
        if (!runs[kMain].frames[k].triggered && camera[k].begin > last_abort && camera[k].begin <= late_time &&
            !definite.count(k))
            later_abort_possible = true;
    // Every abort that the testbench causes has one cause bit, or none for kNoCause.
    const int cause_expected = last_cause == kNoCause ? 0 : 1 << last_cause;
    if (last_cause >= 0 && !later_abort_possible && cause != cause_expected)
        issues.push_back(text("ABORT_CAUSE 0x%x, expected 0x%x", cause, cause_expected));

    int ignored_expected = 0;
    for (int k = 0; k < scenario.frames; ++k) {
        if (!triggered_in_any(k) || camera[k].output_seen || camera[k].last_line_end < epoch ||
            camera[k].last_line_end > early)
            continue;
        ignored_expected += ignored_by_output(k);
    }
    if (ignored < ignored_expected)
        issues.push_back(text("TRIGGERS_IGNORED %d, expected at least %d", ignored, ignored_expected));
    if (final_read && ignored != ignored_expected)
        issues.push_back(text("TRIGGERS_IGNORED %d, expected %d", ignored, ignored_expected));

    if (late < 0 || late > sink.invalid_locked_lines)
        issues.push_back(text("LATE_LINES %d, but only %d lines of locked frames were sent zero", late,
                              sink.invalid_locked_lines));
    if (scenario.late_rule) {
        const int high = int(sink.late_lines.size());
        const int low = final_read ? high
                                   : int(std::count_if(sink.late_lines.begin(), sink.late_lines.end(),
                                                       [&](double time) { return time <= early; }));
        if (late < low || late > high)
            issues.push_back(text("LATE_LINES %d, expected %d to %d from the zero lines of frames whose search "
                                  "reached level 0",
                                  late, low, high));
    }

    if (last_valid >= 0 || last_valid_late >= 0) {
        auto textured_of = [&](int k) {
            const int run = camera[k].chosen_run >= 0 ? camera[k].chosen_run : kMain;
            return runs[run].frames[k].textured;
        };
        const int expected = last_valid >= 0 ? textured_of(last_valid) : -1;
        const int newer = last_valid_late >= 0 ? textured_of(last_valid_late) : -1;
        if (textured != expected && textured != newer)
            issues.push_back(text("TEXTURED_COUNT %d, expected %d", textured, newer));
    } else if (textured != 0)
        issues.push_back(text("TEXTURED_COUNT %d before any valid frame", textured));

    // STATUS
    bool mem_recent = false;
    for (double reset : mem_resets)
        mem_recent |= start >= reset && start - reset < 300 * kUs;
    if (!mem_recent && !(status & 1))
        issues.push_back("STATUS.SDRAM_READY low");
    const bool pll_unsure = lock_lost_near(kMemLockLoss, start - 20 * kUs, start + 250 * kUs) ||
                            lock_lost_near(kCoreLockLoss, start - 20 * kUs, start + 250 * kUs);
    if (!pll_unsure && (!(status & 0x20) || !(status & 0x40)))
        issues.push_back("STATUS shows a PLL unlocked");
    bool lock_low = false, lock_unsure = false, camera_unsure = start < reset_release + kCtrlRelease + kReturnLatest;
    camera_unsure |= lock_lost_near(kCoreLockLoss, start - 2 * kMs, start + 250 * kUs);
    for (const Outage& outage : outages) {
        if (!outage.clock) {
            lock_low |= start > outage.from + 20 * kUs && start + 60 * kUs < outage.to;
            lock_unsure |= start + 80 * kUs > outage.from - 20 * kUs && start < outage.to + 20 * kUs;
        }
        camera_unsure |= start + 80 * kUs > outage.from && start < outage.to + kReturnLatest;
    }
    if (!lock_unsure || lock_low)
        if (bool(status & 4) == lock_low)
            issues.push_back(text("STATUS.CAM_LOCK %d while the pin is %s", (status >> 2) & 1,
                                  lock_low ? "low" : "high"));
    if (!camera_unsure && !(status & 2))
        issues.push_back("STATUS.CAMERA_PRESENT low with the camera running");
    if (final_read) {
        if (status & 8)
            issues.push_back("STATUS.SEARCH_BUSY high after the last frame");
        const bool last_locked = !sink.ended.empty() && sink.ended.back().locked;
        if (bool(status & 0x10) != last_locked)
            issues.push_back(text("STATUS.OUTPUT_LOCKED %d, the last frame sent was %s", (status >> 4) & 1,
                                  last_locked ? "locked" : "free-running"));
    }

    // search cycles belong to the last searched frame whose output has ended
    for (int k = scenario.frames - 1; k > last_snapshot_frame; --k) {
        if (camera[k].output_end >= 0 && camera[k].output_end <= start && runs[followed()].frames[k].searched) {
            camera[k].have_cycles = true;
            camera[k].cycles[0] = cycles0;
            camera[k].cycles[1] = cycles1;
            camera[k].cycles[2] = cycles2;
            last_snapshot_frame = k;
            break;
        }
    }

    std::string values = text("STATUS 0x%08x, captured %d, aborted %d, valid %d, invalid %d, late %d, cause 0x%x, "
                              "textured %d, ignored %d, search cycles %d %d %d",
                              status, captured, aborted, valid, invalid, late, cause, textured, ignored, cycles2,
                              cycles1, cycles0);
    std::string message = text("registers %s at %.3f ms: %s", final_read ? "at the end" : "after the frame",
                               in_ms(start), values.c_str());
    for (const std::string& issue : issues)
        message += "; " + issue;
    check(issues.empty(), message);
}

static void check_irq_read(long long now, int status, int enable, int pin_before, int pin_after)
{
    ++irq_reads;
    if (!sweeping) {
        irq_seen |= unsigned(status) & kIrqUsed;
        if (!pin_after)
            irq_low |= unsigned(status & enable) & kIrqUsed;
    }
    std::string issue;
    if (unsigned(status) & ~kIrqUsed)
        issue = "unused bits set";
    else if ((status & enable) != 0 && pin_after)
        issue = "HOST_IRQ_N high with an enabled bit set";
    else if ((status & enable) == 0 && !pin_before)
        issue = "HOST_IRQ_N low with no enabled bit set";
    if (!issue.empty()) {
        ++irq_faults;
        failure(text("IRQ_STATUS 0x%02x, IRQ_ENABLE 0x%02x at %.3f ms: %s", status, enable, in_ms(now),
                     issue.c_str()));
    }
}

// A snapshot published while the host clears the bits of an earlier event shows up in the read
// after the clear as well, so STATISTICS_READY is counted only in the reads that the host serves.
void tb_irq_read(long long now, int status, int enable, int pin_before, int pin_after)
{
    stats::irq_read(unsigned(status));
    check_irq_read(now, status, enable, pin_before, pin_after);
}

// The read after a clear shows HOST_IRQ_N released once no enabled bit is left. Bits cleared
// while a newer event held the pin low count as released at the next read that shows it.
void tb_irq_cleared(long long now, int cleared, int status, int enable, int pin_before, int pin_after)
{
    check_irq_read(now, status, enable, pin_before, pin_after);
    if (sweeping)
        return;
    irq_clearing |= unsigned(cleared & enable) & kIrqUsed;
    if ((status & enable) == 0 && pin_before) {
        irq_released |= irq_clearing;
        irq_clearing = 0;
    }
}

void tb_sweep_begin() { sweeping = true; }

void tb_error_counters(long long start, int final_read, int searches_aborted, int camera_losses, int frames_dropped,
                       int triggers_lost, int last_valid_frame)
{
    const double early = start - kCounterSettle, late_time = start + 250 * kUs;
    std::vector<std::string> issues;

    // A frame whose search was aborted in one of the accepted runs may count.
    int aborted_low = 0, aborted_high = 0;
    for (int k = 0; k < scenario.frames; ++k) {
        if (camera[k].last_line_end >= 0 && camera[k].last_line_end < epoch)
            continue;
        bool all = true, any = false;
        for (int run : {kMain, kAlternative}) {
            if (!runs[run].present)
                continue;
            const bool partial = model_class(run, k) == Class::kPartial;
            all = all && partial;
            any = any || partial;
        }
        aborted_low += all;
        aborted_high += any;
    }
    if (searches_aborted < 0 || searches_aborted > aborted_high || (final_read && searches_aborted < aborted_low))
        issues.push_back(text("SEARCHES_ABORTED %d, expected %s%d to %d", searches_aborted,
                              final_read ? "" : "up to ", final_read ? aborted_low : 0, aborted_high));

    // Every outage of the camera that starts with the camera present is one loss. The camera is
    // back from 10 to 12.9 us after an outage ends, and after power-up as long after ctrl leaves
    // reset.
    int losses_low = 0, losses_high = 0;
    double ended_low = reset_release + kCtrlRelease, ended_high = reset_release;
    for (const Outage& outage : outages) {
        losses_low += outage.from >= ended_low + kReturnLatest && outage.from <= early;
        losses_high += outage.from >= ended_high + kReturnEarliest && outage.from <= late_time;
        ended_low = std::max(ended_low, outage.to);
        ended_high = std::max(ended_high, outage.to);
    }
    if (camera_losses < losses_low || camera_losses > losses_high)
        issues.push_back(text("CAMERA_LOSSES %d, expected %d to %d", camera_losses, losses_low, losses_high));

    if (frames_dropped != 0)
        issues.push_back(text("FRAMES_DROPPED %d without a fault in mem", frames_dropped));

    // Only a core or out reset can lose a trigger.
    int resets = 0;
    for (const SoftReset& reset : scenario.resets)
        resets += reset.taken && (reset.domains & 0xc);
    if (triggers_lost < 0 || triggers_lost > resets)
        issues.push_back(text("TRIGGERS_LOST %d after %d core and out resets", triggers_lost, resets));

    int number_early = 0xffff, number_late = 0xffff;
    for (const Ended& ended : sink.ended)
        if (ended.valid && ended.time >= epoch) {
            const int number = runs[followed()].frames[ended.camera].number;
            if (ended.time <= early)
                number_early = number;
            if (ended.time <= late_time)
                number_late = number;
        }
    if (last_valid_frame != number_early && last_valid_frame != number_late)
        issues.push_back(text("LAST_VALID_FRAME 0x%x, expected 0x%x", last_valid_frame, number_late));

    std::string message = text("error counters %s at %.3f ms: searches aborted %d, camera losses %d, frames dropped %d, "
                               "triggers lost %d, last valid frame 0x%x",
                               final_read ? "at the end" : "after the frame", in_ms(start), searches_aborted,
                               camera_losses, frames_dropped, triggers_lost, last_valid_frame);
    for (const std::string& issue : issues)
        message += "; " + issue;
    check(issues.empty(), message);
}

// OUTPUT
int tb_sink_sample(long long now, int de, int hsync, int vsync, int frame_valid, int data)
{
    const int64_t position = sink.index % kRing;
    sink.flags[position] = uint8_t((de & 1) | (hsync & 1) << 1 | (vsync & 1) << 2 | (frame_valid & 1) << 3);
    sink.data[position] = uint32_t(data) & 0xffffff;
    sink.times[position] = double(now);

    // A line starts at its clock 0, which is known at once from a rising FLOW_DE or
    // FLOW_VSYNC and otherwise 1300 clocks later from FLOW_HSYNC. A blank line that a frame
    // start cuts before clock 1300 shows no edge of its own, so a line that FLOW_VSYNC ends
    // more than 1400 clocks after its start is taken as a whole line and that blank line.
    int result = 0;
    auto boundary = [&](int64_t start, bool by_vsync) {
        if (sink.line_start < 0)
            sink.line_start = std::max<int64_t>(0, start);
        else if (start > sink.line_start) {
            if (by_vsync && start - sink.line_start > kLineClocks) {
                result |= process_line(sink.line_start, sink.line_start + kLineClocks, false);
                sink.line_start += kLineClocks;
            }
            result |= process_line(sink.line_start, start, by_vsync);
            sink.line_start = start;
        }
    };
    if (hsync && !sink.previous_hsync)
        boundary(sink.index - kHsyncFirst, false);
    if ((vsync && !sink.previous_vsync) || (de && !sink.previous_de))
        boundary(sink.index, vsync && !sink.previous_vsync);
    if (sink.line_start < 0 && sink.index == 10 * kLineClocks) {
        failure("no FLOW_HSYNC in the first ten line periods after RESET_N");
    } else if (sink.line_start >= 0 && sink.index - sink.line_start == 3 * kLineClocks &&
               !near_out_reset(double(now) - 3 * kLineTime, double(now))) {
        failure_of_kind("no hsync", text("no FLOW_HSYNC for three line periods before %.3f ms", in_ms(now)));
    }
    sink.previous_hsync = hsync;
    sink.previous_vsync = vsync;
    sink.previous_de = de;
    ++sink.index;
    return result;
}

// SEARCH
void tb_level_start(long long now, int frame, int level)
{
    if (level >= 0 && level < 3) {
        SearchTimes& times = searches[frame];
        if (level == 2)
            times = SearchTimes{};
        times.level_start[level] = double(now);
    }
}

void tb_search_busy(long long now, int busy)
{
    if (busy && (search_spans.empty() || search_spans.back().second >= 0))
        search_spans.push_back({double(now), -1});
    else if (!busy && !search_spans.empty() && search_spans.back().second < 0)
        search_spans.back().second = double(now);
}

void tb_row_done(long long now, int frame, int tile, int row)
{
    if (tile >= 0 && tile < 4 && row >= 0 && row < 2 && searches[frame].row_done[tile][row] < 0)
        searches[frame].row_done[tile][row] = double(now);
}

// SDRAM
void tb_sdram_command(long long now, int write, int address)
{
    if (write && address < kFlowArea)
        pyramid_writes.push_back(double(now));
    const size_t bin = size_t(now / kUs);
    if (bin >= bandwidth_bins.size())
        bandwidth_bins.resize(bin + 100000, 0);
    ++bandwidth_bins[bin];
}

// mode 0 compares frames whose next camera frame has ended, mode 1 (before a mem reset)
// also frames whose output has ended, and mode 2 (at the end) every frame left.
int tb_compare_due(long long now, int mode, int* frame, int* buffer)
{
    for (int k = 0; k < scenario.frames; ++k) {
        CameraFrame& state = camera[k];
        if (state.compared)
            continue;
        bool any_exact = false;
        for (int run : runs_for(k))
            any_exact |= model_class(run, k) == Class::kExact && !runs[run].frames[k].stored[2].empty();
        if (!any_exact) {
            const bool settled = chain >= 0 || !runs_differ(k);
            if (settled || (k + 1 < scenario.frames && camera[k + 1].end >= 0))
                state.compared = true;
            continue;
        }
        const bool next_done = k + 1 < scenario.frames && camera[k + 1].end >= 0 && now >= camera[k + 1].end;
        const bool forced = mode == 2 || (mode == 1 && state.output_end >= 0);
        if (!next_done && !forced)
            continue;
        state.compared = true;
        compare_frame = k;
        for (int level = 0; level < 3; ++level)
            compare_words[level].assign(size_t((kWidth >> level) / 8 * 3) * (config.active_lines >> level), 0);
        *frame = k;
        *buffer = runs[runs_for(k)[0]].frames[k].number & 1;
        return 1;
    }
    return 0;
}

void tb_stored_word(int frame, int level, int index, int value)
{
    if (frame == compare_frame && level >= 0 && level < 3 && index >= 0 && index < int(compare_words[level].size()))
        compare_words[level][index] = uint32_t(value);
}

void tb_stored_done(int frame)
{
    const int number = runs[runs_for(frame)[0]].frames[frame].number;
    std::string detail;
    int matching = -1;
    for (int run : runs_for(frame)) {
        const ModelFrame& model = runs[run].frames[frame];
        if (model_class(run, frame) != Class::kExact)
            continue;
        std::string first;
        int bad_levels = 0;
        for (int level = 2; level >= 0; --level) {
            const auto& expected = model.stored[level];
            const auto& got = compare_words[level];
            const int words = (kWidth >> level) / 8 * 3;
            int mismatches = 0;
            for (size_t word = 0; word < got.size(); ++word) {
                if (got[word] == expected[word])
                    continue;
                if (mismatches++ == 0 && first.empty()) {
                    const size_t group = word / 3 * 3;
                    uint16_t got_vectors[8], expected_vectors[8];
                    flow::unpack_group(&got[group], got_vectors);
                    flow::unpack_group(&expected[group], expected_vectors);
                    int vector = 0;
                    while (vector < 7 && got_vectors[vector] == expected_vectors[vector])
                        ++vector;
                    const int row = int(word) / words;
                    const int x = int(group % words) / 3 * 8 + vector;
                    const flow::Vec a = flow::stored_vector(got_vectors[vector]);
                    const flow::Vec b = flow::stored_vector(expected_vectors[vector]);
                    first = text("level %d (%d, %d): (%d, %d, t %d), expected (%d, %d, t %d)", level, x, row, a.u,
                                 a.v, flow::stored_textured(got_vectors[vector]), b.u, b.v,
                                 flow::stored_textured(expected_vectors[vector]));
                }
            }
            if (mismatches) {
                ++bad_levels;
                first += text(" [%d words of level %d differ]", mismatches, level);
            }
        }
        if (bad_levels == 0) {
            matching = run;
            break;
        }
        detail += text("; against the %s run %s", runs[run].name.c_str(), first.c_str());
    }
    if (matching >= 0 && chain < 0 && runs_differ(frame)) {
        chain = matching;
        note(text("the stored vectors follow the %s run from camera frame %d on", runs[chain].name.c_str(), frame));
    }
    check(matching >= 0, text("stored vectors of camera frame %d (number %d, flow buffer %d), levels 2, 1 and 0%s",
                              frame, number, number & 1, matching >= 0 ? " match" : detail.c_str()));
    compare_frame = -1;
}

// PYRAMID BUFFERS
// Pyramid buffer n mod 3 of a frame whose stored vectors are compared must still hold
// that frame's pyramid.
int pyramid_frame = -1, pyramid_mismatches = 0;
std::string pyramid_first;
flow::Pyramid pyramid_expected;

int tb_pyramid_buffer(int frame)
{
    const int number = runs[runs_for(frame)[0]].frames[frame].number;
    if (frame != pyramid_frame) {
        pyramid_frame = frame;
        pyramid_mismatches = 0;
        pyramid_first.clear();
        pyramid_expected = flow::build_pyramid(sequence.frames[frame]);
    }
    return flow::pyramid_buffer(uint16_t(number));
}

void tb_pyramid_word(int frame, int level, int row, int word, int value)
{
    if (frame != pyramid_frame || level < 0 || level > 2)
        return;
    const flow::Image& image = pyramid_expected[level];
    uint32_t expected = 0;
    for (int j = 0; j < 4; ++j)
        expected |= uint32_t(image.at(4 * word + j, row)) << (8 * j);
    if (uint32_t(value) != expected && pyramid_mismatches++ == 0)
        pyramid_first = text("level %d row %d word %d is 0x%08x, expected 0x%08x", level, row, word, uint32_t(value),
                             expected);
}

void tb_pyramid_done(int frame, int buffer)
{
    check(frame == pyramid_frame && pyramid_mismatches == 0,
          text("pyramid buffer %d holds camera frame %d (number %d)%s", buffer, frame,
               runs[followed()].frames[frame].number,
               pyramid_mismatches ? text(": %d words differ, first %s", pyramid_mismatches, pyramid_first.c_str()).c_str()
                                  : ""));
}

// RESULTS
void tb_check(int ok, const char* message) { check(ok != 0, message); }

void tb_error(const char* message) { failure(message); }

void tb_fault(const char* kind, const char* message) { failure_of_kind(kind, message); }

void tb_note(const char* message) { note(message); }

int tb_finish(long long now)
{
    if (finished)
        return failures;
    finished = true;

    // every trigger gives a locked frame unless it fell into one
    for (int k = 0; k < scenario.frames; ++k) {
        if (!triggered_in_any(k) || camera[k].output_seen || camera[k].last_line_end < 0)
            continue;
        const bool ignored = ignored_by_output(k);
        bool dropped = false;
        for (double pulse : reset_n_pulses)
            dropped |= pulse >= camera[k].last_line_end &&
                       pulse <= camera[k].last_line_end + delay_time() + trigger_allowance(k);
        if (dropped)
            note(text("the output of camera frame %d was dropped by RESET_N before it started", k));
        else if (!ignored && runs[followed()].frames[k].triggered)
            failure(text("no locked output frame for camera frame %d (number %d)", k,
                         runs[followed()].frames[k].number));
        else if (ignored)
            note(text("the trigger of camera frame %d fell into a locked frame", k));
    }
    for (int k = 0; k < scenario.frames; ++k)
        if (model_class(kMain, k) == Class::kExact && camera[k].output_seen && !camera[k].compared)
            failure(text("stored vectors of camera frame %d were never compared", k));
    if (scenario.period_rule)
        check_period_rule();
    for (const SoftReset& reset : scenario.resets)
        if (reset.at_trigger && !reset.judged)
            failure(text("core soft reset at the trigger of camera frame %d was never written and judged", reset.frame));

    // CLOCK BACK BEFORE THE WATCHDOG
    // The first rising CAM_PCLK edge after a stop comes 1.5 sample periods after the stop's end.
    for (const Outage& outage : outages) {
        if (!outage.clock)
            continue;
        const double restart = outage.to + 1.5 * kSamplePeriod;
        double fired = -1;
        for (double time : watchdog_timeouts)
            if (fired < 0 && time > outage.from && time < restart + kWatchdogTime)
                fired = time;
        const std::string message =
            fired < 0 ? text("CAM_PCLK stopped from %.3f ms for %.2f us: no watchdog timeout seen", in_ms(outage.from),
                             in_us(outage.to - outage.from))
                      : text("CAM_PCLK stopped from %.3f ms for %.2f us: the watchdog fired %.2f us %s the clock ran "
                             "again",
                             in_ms(outage.from), in_us(outage.to - outage.from), in_us(std::fabs(fired - restart)),
                             fired > restart ? "after" : "before");
        if (scenario.restart_before_timeout)
            check(fired > restart, message);
        else
            note(message);
    }

    // PYRAMID WRITES AFTER A MEM RESET WITH CAM_PCLK STOPPED
    // The reset drains the pyramid stream and capture sends nothing without its clock, so the
    // pyramid buffers must not be written until CAM_PCLK runs again.
    for (const auto& [reset, restart] : stopped_mem_resets) {
        const long writes = std::count_if(pyramid_writes.begin(), pyramid_writes.end(),
                                          [&](double time) { return time >= reset && time < restart; });
        check(writes == 0, text("%ld pyramid write commands from the mem reset at %.3f ms to the return of CAM_PCLK at "
                                "%.3f ms",
                                writes, in_ms(reset), in_ms(restart)));
    }

    // CAPTURE AFTER AN OUTAGE
    // The events file must capture a frame whose CAM_VSYNC comes the settling time after the
    // outage before it, and no frame that an outage cuts or whose CAM_VSYNC comes within the
    // 10 us of the watchdog. In between both runs must be there.
    for (int k = 0; k < scenario.frames; ++k) {
        const CameraFrame& state = camera[k];
        if (state.begin < 0 || state.last_line_end < 0)
            continue;
        double ended = -1;
        bool cut = false;
        for (const Outage& outage : outages) {
            if (outage.from < state.begin)
                ended = std::max(ended, outage.to);
            else if (outage.from <= state.last_line_end + trigger_allowance(k))
                cut = true;
        }
        bool other_abort = false;
        for (const Abort& abort : aborts)
            other_abort |= abort.frame == k && abort.cause != 0 && abort.cause != 2;
        if (ended < 0 || other_abort)
            continue;
        const double after = state.begin - ended;
        const bool captured = runs[followed()].frames[k].triggered;
        const char* rule = cut || after < kReturnEarliest ? "not captured" : after < kSettle ? "either" : "captured";
        const std::string message = text("camera frame %d: CAM_VSYNC %.1f us after the last outage before it ends%s, "
                                         "%s by the specification, %s in the %s run",
                                         k, in_us(after), cut ? " and an outage cuts it" : "", rule,
                                         captured ? "captured" : "not captured", runs[followed()].name.c_str());
        if (std::string(rule) == "either")
            check(runs[kAlternative].present &&
                      runs[kMain].frames[k].triggered != runs[kAlternative].frames[k].triggered,
                  message + ", and the model runs give both outcomes");
        else
            check(captured == (std::string(rule) == "captured"), message);
    }

    // interrupts
    check(irq_faults == 0, text("HOST_IRQ_N agreed with IRQ_STATUS and IRQ_ENABLE in %d reads", irq_reads));
    std::string seen;
    for (int bit = 0; bit < kIrqBits; ++bit)
        if (irq_seen & (1u << bit))
            seen += std::string(seen.empty() ? "" : ", ") + kIrqNames[bit];
    std::string missing, unwanted;
    for (int bit = 0; bit < kIrqBits; ++bit) {
        if ((scenario.irq_required & (1u << bit)) && !(irq_seen & (1u << bit)))
            missing += std::string(" ") + kIrqNames[bit];
        if ((scenario.irq_forbidden & (1u << bit)) && (irq_seen & (1u << bit)))
            unwanted += std::string(" ") + kIrqNames[bit];
    }
    check(missing.empty() && unwanted.empty(),
          text("interrupt events seen: %s%s%s%s%s", seen.empty() ? "none" : seen.c_str(),
               missing.empty() ? "" : "; missing:", missing.c_str(), unwanted.empty() ? "" : "; not expected:",
               unwanted.c_str()));
    // Only an enabled source can pull HOST_IRQ_N, so a required source that the scenario leaves
    // disabled is checked in IRQ_STATUS above and not at the pin.
    for (int bit = 0; scenario.spi && bit < kIrqBits; ++bit)
        if ((irq_seen | scenario.irq_required) & unsigned(scenario.irq_enable) & (1u << bit))
            check((irq_low & irq_released) & (1u << bit),
                  text("IRQ bit %d (%s): HOST_IRQ_N %s while set and enabled, %s by its clear", bit, kIrqNames[bit],
                       irq_low & (1u << bit) ? "low" : "never seen low",
                       irq_released & (1u << bit) ? "released" : "never seen released"));

    // search time and bandwidth per phase
    const double period = frame_time();
    for (int k = 0; k < scenario.frames; ++k) {
        const CameraFrame& state = camera[k];
        if (!state.have_cycles || state.output_first < 0)
            continue;
        const double trigger = state.last_line_end;
        const double level2 = trigger + state.cycles[2] / kCoreClock * 1e12;
        const double level1 = level2 + state.cycles[1] / kCoreClock * 1e12;
        const double next = k + 1 < scenario.frames && camera[k + 1].last_line_end > 0 ? camera[k + 1].last_line_end
                                                                                        : trigger + period;
        const double levels21 = level1 - trigger;
        note(text("camera frame %d search cycles: level 2 %u, level 1 %u, level 0 %u%s", k, state.cycles[2],
                  state.cycles[1], state.cycles[0], state.output_valid ? "" : " (output not valid)"));
        if (state.output_valid)
            check(levels21 + kPrefill <= delay_time(),
                  text("levels 2 and 1 of camera frame %d take %.3f ms, with 0.3 ms of prefill against D = %.3f ms",
                       k, in_ms(levels21), in_ms(delay_time())));
        note(text("SDRAM MB/s of camera frame %d: frame %.0f, level 2 %.0f, level 1 %.0f, prefill %.0f, "
                  "level 0 %.0f (available %.0f)",
                  k, rate_between(trigger, next), rate_between(trigger, level2), rate_between(level2, level1),
                  rate_between(level1, state.output_first), rate_between(state.output_first, state.output_end),
                  kAvailableBandwidth));
        double peak = 0;
        for (double from = trigger; from + 100 * kUs <= next; from += 10 * kUs)
            peak = std::max(peak, rate_between(from, from + 100 * kUs));
        note(text("SDRAM peak over 100 us in camera frame %d: %.0f MB/s", k, peak));

        // The first output line needs row 0 of every tile, and the next one row 1. A valid frame had
        // them in time, so the margin is noted and not checked.
        const auto times = searches.find(runs[kMain].frames[k].number);
        if (times == searches.end() || !state.output_valid)
            continue;
        const SearchTimes& search = times->second;
        double ready[2] = {0, 0};
        bool missing = search.level_start[2] < 0 || search.level_start[0] < 0;
        for (int row = 0; row < 2; ++row)
            for (int tile = 0; tile < 4; ++tile) {
                missing |= search.row_done[tile][row] < 0;
                ready[row] = std::max(ready[row], search.row_done[tile][row]);
            }
        if (missing) {
            failure(text("camera frame %d: level starts or level-0 rows 0 and 1 not seen", k));
            continue;
        }
        note(text("camera frame %d from its last input line: levels 2, 1 and 0 start at %.3f, %.3f and %.3f ms, "
                  "level-0 rows 0 and 1 of all tiles done at %.3f and %.3f ms",
                  k, in_ms(search.level_start[2] - trigger), in_ms(search.level_start[1] - trigger),
                  in_ms(search.level_start[0] - trigger), in_ms(ready[0] - trigger), in_ms(ready[1] - trigger)));
        note(text("level-0 rows 0 and 1 of camera frame %d ready %.3f and %.3f ms before their output lines", k,
                  in_ms(state.output_first - ready[0]), in_ms(state.output_first + kLineTime - ready[1])));
    }
    if (!sink.latencies.empty()) {
        const double worst = *std::max_element(sink.latencies.begin(), sink.latencies.end());
        note(text("worst latency %.3f ms over %zu valid frames", in_ms(worst), sink.latencies.size()));
    }
    note(text("%d free-running frames, %zu output frames in all", sink.free_run_frames, sink.ended.size()));

    stats::finish(scenario.spi);

    std::printf("scenario %s: %s (%d checks, %d failed, %.3f ms simulated)\n", scenario.name.c_str(),
                failures ? "FAIL" : "PASS", checks, failures, in_ms(double(now)));
    std::fflush(stdout);
    return failures;
}

}  // extern "C"

void stats::check(bool ok, const std::string& message) { ::check(ok, message); }

void stats::note(const std::string& message) { ::note(message); }

int main(int argc, char** argv)
{
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    const auto top = std::make_unique<Vtop_tb>(context.get(), "");

    while (!context->gotFinish()) {
        top->eval();
        if (context->gotFinish())
            break;
        if (!top->eventsPending()) {
            failure("the simulation ran out of events");
            tb_finish((long long)context->time());
            break;
        }
        context->time(top->nextTimeSlot());
    }
    top->final();

#if VM_COVERAGE
    const char* coverage = context->commandArgsPlusMatch("coverage=");
    context->coveragep()->write(coverage && *coverage ? coverage + 10 : "coverage.dat");
#endif
    return finished && failures == 0 ? 0 : 1;
}
