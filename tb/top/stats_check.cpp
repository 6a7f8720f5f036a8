#include "stats_check.h"

#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <fstream>
#include <map>
#include <stdexcept>

namespace stats {
namespace {

constexpr double kUs = 1e6;  // ps
constexpr double kMs = 1e9;
constexpr double kPublishTime = 10 * kUs;  // from FRAME_VALID_SENT to the snapshot
constexpr double kStatusDelay = 13 * kUs;  // STATUS is read right after the first STATS_TAG
constexpr double kActionLead = 1200 * kUs;
constexpr double kWriteTime = 9.875 * kUs;  // SPI_CS_N fall to the 40th SCLK edge of a write
constexpr int kFirstActiveLine = 4;
constexpr int kBins = 25;
constexpr int kWords = 3 + kBins;  // STATS_COUNT to STATS_BIN_24
constexpr int kResetThreshold = 4;
constexpr unsigned kStatisticsReady = 0x80;

std::string text(const char* format, ...)
{
    char buffer[1024];
    va_list arguments;
    va_start(arguments, format);
    std::vsnprintf(buffer, sizeof buffer, format, arguments);
    va_end(arguments);
    return buffer;
}

double in_ms(double ps) { return ps / kMs; }
double in_us(double ps) { return ps / kUs; }

std::string word_name(int word)
{
    if (word == 0)
        return "STATS_COUNT";
    if (word == 1)
        return "STATS_SUM_X";
    if (word == 2)
        return "STATS_SUM_Y";
    return text("STATS_BIN_%d", word - 3);
}

// SCENARIO
struct OutReset {
    int frame;
    double offset;  // ps after the end of the frame's last line
    bool done = false, reported = false;
    double time = -1;
};

struct Settings {
    int threshold = kResetThreshold;
    int change_frame = -1, change_line = 0, change_value = 0;
    int across_frame = -1, gap_frame = -1, ctrl_reset_frame = -1;
    std::vector<OutReset> out_resets;
    bool reset_n = false;
} settings;

int parse_line(const std::string& token, int active_lines)
{
    if (token.rfind("active+", 0) == 0)
        return kFirstActiveLine + std::stoi(token.substr(7));
    if (token.rfind("end+", 0) == 0)
        return kFirstActiveLine + active_lines + std::stoi(token.substr(4));
    return std::stoi(token);
}

// MODEL SNAPSHOTS
struct Snapshot {
    bool present = false;
    uint32_t number = 0;
    std::array<uint32_t, kWords> words{};  // register values
};

constexpr int kChanged = 2;  // main events at the threshold written during the run
std::array<std::vector<Snapshot>, 3> snapshots;
std::array<std::string, 3> run_dirs;
bool loaded = false, host_serves_irq = true;

uint32_t sign_extend(int64_t value, int bits)
{
    const int64_t size = int64_t(1) << bits;
    int64_t low = value & (size - 1);
    if (low >= size / 2)
        low -= size;
    return uint32_t(int32_t(low));
}

bool load_snapshot(const std::string& path, Snapshot& snapshot)
{
    std::ifstream file(path);
    if (!file)
        return true;
    std::map<std::string, long long> values;
    std::string name;
    long long value;
    while (file >> name >> value)
        values[name] = value;
    std::vector<std::string> names = {"number", "count", "sum_x", "sum_y"};
    for (int bin = 0; bin < kBins; ++bin)
        names.push_back(text("bin_%d", bin));
    for (const std::string& key : names)
        if (!values.count(key)) {
            check(false, "model snapshot " + path + " has no " + key);
            return false;
        }
    snapshot.present = true;
    snapshot.number = uint32_t(values["number"]);
    snapshot.words[0] = uint32_t(values["count"]) & 0xfffff;
    snapshot.words[1] = sign_extend(values["sum_x"], 28);
    snapshot.words[2] = sign_extend(values["sum_y"], 27);
    for (int bin = 0; bin < kBins; ++bin)
        snapshot.words[3 + bin] = uint32_t(values[text("bin_%d", bin)]) & 0xfffff;
    return true;
}

// DEVICE HISTORY
struct End {
    double time;
    bool valid;
    int camera, run;
};

struct Frame {
    double start = -1, end = -1;  // from the first active line
    bool ended_valid = false, compared = false, unsure = false, dropped = false;
    int run = 0;
};

std::vector<Frame> frames;
std::vector<End> ends;
std::vector<double> out_resets, ctrl_resets;
double ctrl_epoch = 0;  // last ctrl reset, RESET_N included
std::vector<std::pair<double, int>> control_writes;
double threshold_change_time = -1;
int irq_ready_reads = 0;
int reads = 0, retries = 0, snapshots_compared = 0;
bool change_due = false, change_done = false, across_done = false, across_checked = false;
bool gap_done = false, gap_checked = false, ctrl_reset_done = false, ctrl_reset_checked = false;
bool reset_n_checked = false;
uint32_t tag_before_ctrl_reset = 0;
std::array<uint32_t, kWords> words_read{};
uint32_t words_seen = 0;

// A valid frame may publish nothing when a reset of out or ctrl meets its pass.
bool unsure_publication(const End& end)
{
    for (const auto* resets : {&out_resets, &ctrl_resets})
        for (double reset : *resets)
            if (reset >= end.time - 2 * kUs && reset <= end.time + 20 * kUs)
                return true;
    return false;
}

void mark_unsure()
{
    for (const End& end : ends)
        if (end.valid && unsure_publication(end))
            frames[size_t(end.camera)].unsure = true;
}

bool candidate(const End& end) { return end.valid && !frames[size_t(end.camera)].dropped; }

// 0 the threshold before the change, 1 the changed one, 2 either
int threshold_used(int camera)
{
    if (threshold_change_time < 0 || frames[camera].start < threshold_change_time)
        return 0;
    return frames[camera].start > threshold_change_time + 5 * kUs ? 1 : 2;
}

int expected_control(double time)
{
    int value = kResetThreshold;
    for (const auto& write : control_writes)
        if (write.first <= time)
            value = write.second;
    return value;
}

std::string compare_words(const Snapshot& expected)
{
    std::string differences;
    int count = 0;
    for (int word = 0; word < kWords; ++word)
        if (words_read[size_t(word)] != expected.words[size_t(word)] && count++ < 4)
            differences += text("%s%s 0x%08x, expected 0x%08x", differences.empty() ? "" : ", ",
                                word_name(word).c_str(), words_read[size_t(word)], expected.words[size_t(word)]);
    if (count > 4)
        differences += text(" and %d more", count - 4);
    return differences;
}

}  // namespace

// SCENARIO KEYS
bool scenario_key(const std::vector<std::string>& word, int active_lines)
{
    const std::string& key = word[0];
    auto need = [&](size_t count) {
        if (word.size() != count + 1)
            throw std::invalid_argument(key + " takes " + std::to_string(count) + " values");
    };
    auto threshold = [](const std::string& value) {
        const int result = std::stoi(value, nullptr, 0);
        if (result < 0 || result > 7)
            throw std::invalid_argument("a confidence threshold is 0 to 7");
        return result;
    };
    if (key == "stats_threshold") {
        need(1);
        settings.threshold = threshold(word[1]);
    } else if (key == "stats_threshold_change") {
        need(3);
        settings.change_frame = std::stoi(word[1]);
        settings.change_line = parse_line(word[2], active_lines);
        settings.change_value = threshold(word[3]);
    } else if (key == "stats_read_across") {
        need(1);
        settings.across_frame = std::stoi(word[1]);
    } else if (key == "stats_out_reset") {
        need(2);
        settings.out_resets.push_back({std::stoi(word[1]), std::stod(word[2]) * kUs});
    } else if (key == "stats_status_gap") {
        need(1);
        settings.gap_frame = std::stoi(word[1]);
    } else if (key == "stats_ctrl_reset") {
        need(1);
        settings.ctrl_reset_frame = std::stoi(word[1]);
    } else if (key == "stats_reset_n") {
        need(1);
        settings.reset_n = word[1] == "on";
    } else
        return false;
    return true;
}

bool open(const std::string& expect_dir, int frame_count, bool alternative, bool irq_served)
{
    frames.assign(size_t(frame_count), Frame{});
    host_serves_irq = irq_served;
    bool frames_ok = settings.change_frame < frame_count && settings.across_frame < frame_count &&
                     settings.gap_frame < frame_count && settings.ctrl_reset_frame < frame_count;
    for (const OutReset& reset : settings.out_resets)
        frames_ok = frames_ok && reset.frame >= 0 && reset.frame < frame_count;
    if (!frames_ok) {
        check(false, "statistics: a directed case names a camera frame beyond the scenario");
        return false;
    }
    run_dirs = {expect_dir + "/main", alternative ? expect_dir + "/alt" : "",
                settings.change_frame >= 0 ? expect_dir + "/threshold" : ""};
    for (int run = 0; run < 3; ++run) {
        snapshots[size_t(run)].assign(size_t(frame_count), Snapshot{});
        if (run_dirs[size_t(run)].empty())
            continue;
        std::ifstream first(run_dirs[size_t(run)] + "/frame_0000.txt");
        if (!first) {
            check(false, "no model run in " + run_dirs[size_t(run)]);
            return false;
        }
        for (int frame = 0; frame < frame_count; ++frame)
            if (!load_snapshot(text("%s/stats_%04d.txt", run_dirs[size_t(run)].c_str(), frame),
                               snapshots[size_t(run)][size_t(frame)]))
                return false;
    }
    if (settings.threshold != kResetThreshold)
        note(text("STATS_CONTROL is written with %d at the start", settings.threshold));
    loaded = true;
    return true;
}

// SINK AND HOST EVENTS
void frame_started(double start, double end, bool locked, int camera)
{
    if (locked && camera >= 0 && camera < int(frames.size())) {
        frames[size_t(camera)].start = start;
        frames[size_t(camera)].end = end;
    }
}

void frame_ended(double end, bool valid, int camera, int run)
{
    ends.push_back({end, valid, camera, run});
    if (valid && camera >= 0 && camera < int(frames.size())) {
        frames[size_t(camera)].ended_valid = true;
        frames[size_t(camera)].run = run;
    }
    mark_unsure();
}

// 0x10 RESET_N, 0x20 ctrl alone (PLL B lost lock), 8 out
void reset(double time, int domains)
{
    if (domains & 0x30) {
        ctrl_epoch = time;
        ctrl_resets.push_back(time);
        control_writes.push_back({time, kResetThreshold});
        mark_unsure();
    }
    if (domains & 8) {
        out_resets.push_back(time);
        mark_unsure();
    }
}

void irq_read(unsigned status)
{
    if (status & kStatisticsReady)
        ++irq_ready_reads;
}

void finish(bool spi)
{
    if (!loaded)
        return;
    int valid_frames = 0;
    for (size_t k = 0; k < frames.size(); ++k) {
        const Frame& frame = frames[k];
        if (!frame.ended_valid)
            continue;
        ++valid_frames;
        const Snapshot& model = snapshots[size_t(frame.run)][k];
        if (!model.present)
            check(false, text("statistics: the model has no snapshot of camera frame %zu, which ended valid", k));
        else if (frame.compared)
            continue;
        else if (frame.dropped)
            note(text("statistics: the snapshot of camera frame %zu was dropped by the ctrl reset in its pass", k));
        else if (frame.unsure)
            note(text("statistics: the snapshot of camera frame %zu was never shown, a reset met its pass", k));
        else if (!spi)
            note(text("statistics: the snapshot of camera frame %zu was not read, the host is silent", k));
        else
            check(false, text("statistics: the snapshot of camera frame %zu (number %u) was never read", k,
                              model.number));
    }
    if (settings.change_frame >= 0 && !change_done)
        check(false, "statistics: STATS_CONTROL was not changed during the run");
    if (settings.across_frame >= 0 && !across_checked)
        check(false, text("statistics: no read across the publication of camera frame %d", settings.across_frame));
    for (const OutReset& reset : settings.out_resets)
        if (!reset.done)
            check(false, text("statistics: no out reset after the output of camera frame %d", reset.frame));
    if (settings.gap_frame >= 0 && !gap_checked)
        check(false, text("statistics: no STATUS read between the end of camera frame %d and its publication",
                          settings.gap_frame));
    if (settings.ctrl_reset_frame >= 0 && !ctrl_reset_checked)
        check(false, text("statistics: no ctrl reset in the pass of camera frame %d, or no publication after it",
                          settings.ctrl_reset_frame));
    if (settings.reset_n && !reset_n_checked)
        check(false, "statistics: no RESET_N between two reads of STATS_TAG");
    note(text("statistics: %d snapshots compared with the model in %d reads, %d retries, %d valid output frames",
              snapshots_compared, reads, retries, valid_frames));
}

}  // namespace stats

// DPI FUNCTIONS
using namespace stats;

extern "C" {

int tb_stats_setting(const char* name)
{
    const std::string key = name;
    if (key == "threshold") return settings.threshold;
    if (key == "reset_n") return settings.reset_n;
    check(false, "unknown statistics setting " + key);
    return 0;
}

void tb_stats_camera(int frame, int line)
{
    if (frame == settings.change_frame && line == settings.change_line && !change_done)
        change_due = true;
}

// 1 read across a publication, 2 out reset, 3 STATS_CONTROL write, 4 ctrl reset in the
// pass, 5 STATUS read in the pass, each at the given time
int tb_stats_action(long long now, long long* at, int* value)
{
    const double time = double(now);
    if (change_due) {
        change_due = false;
        change_done = true;
        *at = now;
        *value = settings.change_value;
        return 3;
    }
    auto due = [&](int frame, double offset) {
        if (frame < 0 || frames[size_t(frame)].end < 0)
            return false;
        const double when = frames[size_t(frame)].end + offset;
        if (time < when - kActionLead)
            return false;
        if (when < time)
            check(false, text("statistics: directed case due at %.3f ms starts late at %.3f ms", in_ms(when),
                              in_ms(time)));
        *at = (long long)std::max(when, time);
        return true;
    };
    if (!across_done && due(settings.across_frame, -150 * kUs)) {
        across_done = true;
        return 1;
    }
    for (OutReset& reset : settings.out_resets)
        if (!reset.done && due(reset.frame, reset.offset - kWriteTime)) {
            reset.done = true;
            reset.time = double(*at);
            return 2;
        }
    // The two cases in the pass wait for FRAME_VALID_SENT on HOST_IRQ_N, so they start
    // ahead of the frame end.
    if (!ctrl_reset_done && due(settings.ctrl_reset_frame, -200 * kUs)) {
        ctrl_reset_done = true;
        *value = int((frames[size_t(settings.ctrl_reset_frame)].end + 50 * kUs - double(*at)) / 1000);
        return 4;
    }
    if (!gap_done && due(settings.gap_frame, -200 * kUs)) {
        gap_done = true;
        *value = int((frames[size_t(settings.gap_frame)].end + 50 * kUs - double(*at)) / 1000);
        return 5;
    }
    return 0;
}

void tb_stats_control_written(long long now, int value)
{
    control_writes.push_back({double(now), value});
    if (change_done && threshold_change_time < 0 && value == settings.change_value) {
        threshold_change_time = double(now);
        note(text("STATS_CONTROL written with %d at %.3f ms", value, in_ms(double(now))));
    }
}

// STATUS read at once when HOST_IRQ_N falls for FRAME_VALID_SENT. The register is taken
// about 2 us later, before the pass of at least 29 words has ended.
void tb_stats_gap(long long fell, int status, int tag)
{
    gap_checked = true;
    const Frame& frame = frames[size_t(settings.gap_frame)];
    const double delay = double(fell) - frame.end;
    const bool valid = (uint32_t(status) >> 7) & 1;
    check(fell >= 0 && delay > -3 * kUs && delay < kPublishTime && !valid,
          fell < 0 ? text("statistics: HOST_IRQ_N did not fall after the output of camera frame %d",
                          settings.gap_frame)
                   : text("statistics: STATUS read as HOST_IRQ_N fell %.2f us after the end of camera frame %d: "
                          "STATS_VALID %d, STATS_TAG 0x%08x next",
                          in_us(delay), settings.gap_frame, valid, uint32_t(tag)));
}

void tb_stats_ctrl_reset(long long fell, long long from, long long to, int tag)
{
    const Frame& frame = frames[size_t(settings.ctrl_reset_frame)];
    if (fell < 0) {
        check(false, text("statistics: HOST_IRQ_N did not fall after the output of camera frame %d, no ctrl reset",
                          settings.ctrl_reset_frame));
        return;
    }
    frames[size_t(settings.ctrl_reset_frame)].dropped = true;
    tag_before_ctrl_reset = uint32_t(tag);
    reset(double(from), 0x20);
    note(text("ctrl reset from %.2f to %.2f us after the end of camera frame %d, HOST_IRQ_N fell at %.2f us",
              in_us(double(from) - frame.end), in_us(double(to) - frame.end), settings.ctrl_reset_frame,
              in_us(double(fell) - frame.end)));
}

void tb_stats_word(int index, int value)
{
    if (index >= 0 && index < kWords) {
        words_read[size_t(index)] = uint32_t(value);
        words_seen |= 1u << index;
    }
}

// mode 0 after an output frame, 1 at the end, 2 across a publication, 3 after power-up,
// 4 after a RESET_N between two reads of STATS_TAG, 5 after a ctrl reset
void tb_stats_read(long long start, long long attempt_start, long long finish_time, int mode, int attempts,
                   int first_tag, int first_tag_again, int tag, int status, int control)
{
    ++reads;
    retries += attempts - 1;
    const double t0 = double(attempt_start), t1 = double(finish_time);
    const uint32_t count = uint32_t(tag) >> 16, number = uint32_t(tag) & 0xffff;
    std::vector<std::string> issues;
    std::string shown_text = "no snapshot";

    if (words_seen != (1u << kWords) - 1)
        issues.push_back("not every register of the window was read");
    words_seen = 0;
    if (uint32_t(first_tag) != uint32_t(first_tag_again) && attempts == 1)
        issues.push_back("the host took differing STATS_TAG reads as consistent");

    // A frame publishes unless a reset met its pass. The count has only its power-up
    // value, so it counts every publication since time zero.
    auto sure = [&](const End& end) {
        return candidate(end) && end.time <= t0 - kPublishTime && !frames[size_t(end.camera)].unsure;
    };
    int shown = -1;
    if (tag == 0) {
        for (const End& end : ends)
            if (sure(end) && end.time > ctrl_epoch)
                issues.push_back(text("STATS_TAG is zero although camera frame %d ended valid at %.3f ms",
                                      end.camera, in_ms(end.time)));
        for (int word = 0; word < kWords; ++word)
            if (words_read[size_t(word)] != 0) {
                issues.push_back(text("%s reads 0x%08x with STATS_TAG zero", word_name(word).c_str(),
                                      words_read[size_t(word)]));
                break;
            }
    } else {
        for (int index = int(ends.size()) - 1; index >= 0 && shown < 0; --index) {
            const End& end = ends[size_t(index)];
            if (candidate(end) && end.time <= t1 && snapshots[size_t(end.run)][size_t(end.camera)].present &&
                snapshots[size_t(end.run)][size_t(end.camera)].number == number)
                shown = index;
        }
        if (shown < 0)
            issues.push_back(text("STATS_TAG names frame number %u, which no valid output frame carried", number));
        else {
            const End& end = ends[size_t(shown)];
            Frame& frame = frames[size_t(end.camera)];
            shown_text = text("camera frame %d (number %u)", end.camera, number);
            if (end.time < ctrl_epoch - 20 * kUs)
                issues.push_back(text("a snapshot from before the ctrl reset at %.3f ms", in_ms(ctrl_epoch)));
            int low = 1, high = 1;
            for (int index = 0; index < int(ends.size()); ++index) {
                const End& other = ends[size_t(index)];
                if (!candidate(other))
                    continue;
                if (index < shown) {
                    low += sure(other);
                    ++high;
                } else if (index > shown && sure(other))
                    issues.push_back(text("camera frame %d ended valid at %.3f ms and published nothing",
                                          other.camera, in_ms(other.time)));
            }
            if (int(count) < low || int(count) > high)
                issues.push_back(low == high ? text("publication count %u, expected %d", count, low)
                                             : text("publication count %u, expected %d to %d", count, low, high));

            // The threshold of a frame is the one written before its start.
            const int used = threshold_used(end.camera);
            std::string differences;
            bool matched = false;
            for (int changed = 0; changed < 2 && !matched; ++changed) {
                if ((used == 0 && changed) || (used == 1 && !changed))
                    continue;
                const int run = changed ? kChanged : end.run;
                const Snapshot& model = snapshots[size_t(run)][size_t(end.camera)];
                if (!model.present) {
                    differences = text("the model file %s/stats_%04d.txt is missing", run_dirs[size_t(run)].c_str(),
                                       end.camera);
                    continue;
                }
                differences = compare_words(model);
                matched = differences.empty();
                if (matched && changed)
                    shown_text += text(" at threshold %d", settings.change_value);
            }
            if (!matched)
                issues.push_back("window unlike the model: " + differences);
            if (!frame.compared) {
                frame.compared = true;
                ++snapshots_compared;
            }

            if (settings.ctrl_reset_frame >= 0 && ctrl_reset_done && end.time > ctrl_epoch && !ctrl_reset_checked) {
                ctrl_reset_checked = true;
                if (uint32_t(tag) == tag_before_ctrl_reset)
                    issues.push_back(text("the first snapshot after the ctrl reset has the tag read before it, "
                                          "0x%08x", tag_before_ctrl_reset));
                else
                    note(text("first snapshot after the ctrl reset: tag 0x%08x, before it 0x%08x", uint32_t(tag),
                              tag_before_ctrl_reset));
            }
        }
    }

    // STATS_VALID follows the last output frame end, out reset or ctrl reset before the read.
    double last_event = -1;
    bool expect_valid = false, either = false;
    for (int index = 0; index < int(ends.size()); ++index) {
        const End& end = ends[size_t(index)];
        if (end.time > t0 - kPublishTime && end.time <= t0 + kStatusDelay)
            either = true;
        if (end.time <= t0 && end.time > last_event) {
            last_event = end.time;
            expect_valid = index == shown;
        }
    }
    for (const auto* resets : {&out_resets, &ctrl_resets})
        for (double reset : *resets) {
            if (reset > t0 - 5 * kUs && reset <= t0 + kStatusDelay)
                either = true;
            if (reset <= t0 && reset > last_event) {
                last_event = reset;
                expect_valid = false;
            }
        }
    const bool stats_valid = (uint32_t(status) >> 7) & 1;
    if (!either && stats_valid != expect_valid)
        issues.push_back(text("STATUS.STATS_VALID %d, expected %d", stats_valid, expect_valid));

    const int control_expected = expected_control(t0);
    if (uint32_t(control) != uint32_t(control_expected))
        issues.push_back(text("STATS_CONTROL 0x%08x, expected 0x%08x", uint32_t(control), control_expected));

    // Every publication raises STATISTICS_READY once, and the host clears it.
    if ((mode == 0 || mode == 1) && host_serves_irq && irq_ready_reads != int(count) && tag != 0)
        issues.push_back(text("STATISTICS_READY seen in %d reads of IRQ_STATUS against %u publications",
                              irq_ready_reads, count));

    if (mode == 2) {
        const bool retried = attempts >= 2 && uint32_t(first_tag) != uint32_t(first_tag_again);
        const Snapshot* target = nullptr;
        const Frame& frame = frames[size_t(settings.across_frame)];
        if (frame.ended_valid)
            target = &snapshots[size_t(frame.run)][size_t(settings.across_frame)];
        const bool newest = target && target->present && shown >= 0 && number == target->number;
        if (!retried || !newest)
            issues.push_back(text("read across the publication of camera frame %d: first STATS_TAG reads 0x%08x "
                                  "and 0x%08x, %d attempts, %s",
                                  settings.across_frame, uint32_t(first_tag), uint32_t(first_tag_again), attempts,
                                  newest ? "new snapshot" : "not the new snapshot"));
        across_checked = true;
    }

    for (OutReset& reset : settings.out_resets)
        if (reset.done && !reset.reported && reset.time + kWriteTime < t0) {
            reset.reported = true;
            const bool published = shown >= 0 && ends[size_t(shown)].camera == reset.frame;
            note(text("out reset %.1f us after the end of camera frame %d: its snapshot %s, STATS_VALID %d",
                      in_us(reset.offset), reset.frame, published ? "was published" : "was not published",
                      stats_valid));
        }

    static const char* kModes[] = {"after the output frame", "at the end",    "across a publication",
                                   "after power-up",         "after RESET_N", "after the ctrl reset"};
    std::string message = text("statistics %s at %.3f ms: tag 0x%08x, %s, STATS_VALID %d, %d attempt%s",
                               kModes[std::clamp(mode, 0, 5)], in_ms(double(start)), uint32_t(tag),
                               shown_text.c_str(), stats_valid, attempts, attempts == 1 ? "" : "s");
    for (const std::string& issue : issues)
        message += "; " + issue;
    check(issues.empty(), message);
}

void tb_stats_reset_n(int before, int after)
{
    reset_n_checked = true;
    check(before != 0 && after == 0,
          text("statistics: STATS_TAG reads 0x%08x before RESET_N and 0x%08x after it, so the host starts again",
               uint32_t(before), uint32_t(after)));
}

}  // extern "C"
