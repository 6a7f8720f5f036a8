#include "flowmodel.h"

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

namespace {

constexpr int kTile = 80;
constexpr int kBoundaryRadius = 4;    // pixels from a truth discontinuity
constexpr double kEdgeStep = 0.5;     // truth step between neighbors that marks a discontinuity
constexpr int kErrorBins = 7;
constexpr double kErrorLimit[kErrorBins] = {1.5, 2.0, 3.0, 5.0, 10.0, 20.0, 1e30};
const char* const kErrorLabel[kErrorBins] = {"1-1.5", "1.5-2", "2-3", "3-5", "5-10", "10-20", ">20"};

enum Zone { kBorder, kBoundary, kInterior, kZones };
const char* const kZoneName[kZones] = {"border", "boundary", "interior"};

struct Options {
    double min_fraction = 0.90;
    int worst = 20;
    int jobs = 0;
    int max_frames = 0;
    flow::Config config;
};

struct Miss {
    double error = 0.0;
    int frame, x, y;
    float truth_x, truth_y;
    double estimate_x, estimate_y;
    int confidence;
    Zone zone;
};

struct Result {
    std::string name;
    std::string error;  // set when the sequence could not be checked
    int width = 0, height = 0, frames = 0, compared = 0;
    long long textured = 0, within = 0;
    long long untextured = 0, no_truth = 0, no_vector = 0;
    long long zone_textured[kZones] = {}, zone_miss[kZones] = {};
    long long confidence_textured[8] = {}, confidence_within[8] = {};
    long long error_bins[kErrorBins] = {};
    std::vector<long long> frame_textured, frame_miss;
    int tiles_x = 0, tiles_y = 0;
    std::vector<long long> tile_miss;
    std::vector<Miss> worst;  // the worst miss of each frame and tile, error 0 where none
    double seconds = 0.0;

    long long misses() const { return textured - within; }
};

std::string with_commas(long long n)
{
    std::string digits = std::to_string(n < 0 ? -n : n), out;
    for (size_t i = 0; i < digits.size(); ++i) {
        if (i && (digits.size() - i) % 3 == 0)
            out += ',';
        out += digits[i];
    }
    return n < 0 ? "-" + out : out;
}

double percent(long long part, long long whole)
{
    return whole ? 100.0 * double(part) / double(whole) : 0.0;
}

// TRUTH FILE
struct TruthReader {
    std::ifstream file;
    std::string path;
    int width = 0, height = 0, frames = 0;

    explicit TruthReader(const std::string& path_) : file(path_, std::ios::binary), path(path_)
    {
        if (!file)
            throw std::runtime_error("cannot open " + path);
        std::string line, magic, rest;
        if (!std::getline(file, line))
            throw std::runtime_error(path + ": missing FLOWTRUTH header");
        std::istringstream header(line);
        if (!(header >> magic >> width >> height >> frames) || magic != "FLOWTRUTH" || width <= 0 || height <= 0 ||
            frames <= 0 || (header >> rest))
            throw std::runtime_error(path + ": bad FLOWTRUTH header '" + line + "'");
    }

    void read(std::vector<float>& truth, int frame)
    {
        truth.resize(2 * size_t(width) * height);
        const auto bytes = std::streamsize(truth.size() * sizeof(float));
        file.read(reinterpret_cast<char*>(truth.data()), bytes);
        if (file.gcount() != bytes)
            throw std::runtime_error(path + ": truncated at frame " + std::to_string(frame));
    }

    void expect_end()
    {
        if (file.peek() != std::char_traits<char>::eof())
            throw std::runtime_error(path + ": data after the last frame");
    }
};

// ZONES
// Border pixels are those whose candidate bounds are cut by the image at level 0.
std::vector<uint8_t> zones(const std::vector<float>& truth, int width, int height)
{
    const size_t pixels = size_t(width) * height;
    std::vector<uint8_t> edge(pixels, 0);
    auto differs = [&](size_t a, size_t b) {
        const bool nan_a = std::isnan(truth[2 * a]), nan_b = std::isnan(truth[2 * b]);
        if (nan_a || nan_b)
            return nan_a != nan_b;
        return std::fabs(truth[2 * a] - truth[2 * b]) > kEdgeStep ||
               std::fabs(truth[2 * a + 1] - truth[2 * b + 1]) > kEdgeStep;
    };
    for (int y = 0; y < height; ++y) {
        for (int x = 0; x < width; ++x) {
            const size_t i = size_t(y) * width + x;
            if (x + 1 < width && differs(i, i + 1))
                edge[i] = edge[i + 1] = 1;
            if (y + 1 < height && differs(i, i + width))
                edge[i] = edge[i + width] = 1;
        }
    }

    // square dilation, rows then columns
    std::vector<uint8_t> rows(pixels, 0), near(pixels, 0);
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x)
            for (int k = std::max(0, x - kBoundaryRadius); k <= std::min(width - 1, x + kBoundaryRadius); ++k)
                if (edge[size_t(y) * width + k]) {
                    rows[size_t(y) * width + x] = 1;
                    break;
                }
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x)
            for (int k = std::max(0, y - kBoundaryRadius); k <= std::min(height - 1, y + kBoundaryRadius); ++k)
                if (rows[size_t(k) * width + x]) {
                    near[size_t(y) * width + x] = 1;
                    break;
                }

    const int rx = flow::range_x(0), ry = flow::range_y(0);
    std::vector<uint8_t> zone(pixels);
    for (int y = 0; y < height; ++y) {
        for (int x = 0; x < width; ++x) {
            const size_t i = size_t(y) * width + x;
            if (x < rx || x >= width - rx || y < ry || y >= height - ry)
                zone[i] = kBorder;
            else
                zone[i] = near[i] ? kBoundary : kInterior;
        }
    }
    return zone;
}

// ONE SEQUENCE
void check_sequence(const std::string& seq_path, const std::string& truth_path, const Options& options, Result& r)
{
    const auto start = std::chrono::steady_clock::now();
    try {
        flow::Sequence sequence = flow::read_sequence(seq_path);
        TruthReader truth_file(truth_path);
        r.width = sequence.width;
        r.height = sequence.height;
        r.frames = int(sequence.frames.size());
        if (truth_file.width != r.width || truth_file.height != r.height || truth_file.frames != r.frames)
            throw std::runtime_error(truth_path + " is " + std::to_string(truth_file.width) + "x" +
                                     std::to_string(truth_file.height) + ", " + std::to_string(truth_file.frames) +
                                     " frames, but " + seq_path + " is " + std::to_string(r.width) + "x" +
                                     std::to_string(r.height) + ", " + std::to_string(r.frames) + " frames");

        r.tiles_x = (r.width + kTile - 1) / kTile;
        r.tiles_y = (r.height + kTile - 1) / kTile;
        r.tile_miss.assign(size_t(r.tiles_x) * r.tiles_y, 0);
        r.frame_textured.assign(r.frames, 0);
        r.frame_miss.assign(r.frames, 0);
        r.worst.assign(size_t(r.frames) * r.tile_miss.size(), Miss{});

        const int frames = options.max_frames > 0 ? std::min(options.max_frames, r.frames) : r.frames;
        flow::Sequencer sequencer(options.config);
        std::vector<float> truth;
        for (int t = 0; t < frames; ++t) {
            const flow::FrameResult frame = sequencer.feed(sequence.frames[t]);
            truth_file.read(truth, t);

            // Only frame 0 has no reference. Any other invalid frame means the run is broken.
            if (!frame.valid) {
                if (t == 0)
                    continue;
                throw std::runtime_error("frame " + std::to_string(t) + " has no valid output");
            }
            const auto& entries = frame.levels[0].entries;
            if (entries.size() != size_t(r.width) * r.height)
                throw std::runtime_error("frame " + std::to_string(t) + ": level-0 output has the wrong size");
            ++r.compared;

            const std::vector<uint8_t> zone = zones(truth, r.width, r.height);
            for (int y = 0; y < r.height; ++y) {
                for (int x = 0; x < r.width; ++x) {
                    const size_t i = size_t(y) * r.width + x;
                    const uint32_t entry = entries[i];
                    const int confidence = flow::entry_confidence(entry);
                    const float tx = truth[2 * i], ty = truth[2 * i + 1];
                    const bool has_truth = !std::isnan(tx) && !std::isnan(ty);
                    if (confidence == 0) {
                        ++r.no_vector;
                        continue;
                    }
                    if (confidence == 1) {
                        r.untextured += has_truth;
                        continue;
                    }
                    if (!has_truth) {
                        ++r.no_truth;
                        continue;
                    }

                    const double ex = flow::entry_vx(entry) / 4.0, ey = flow::entry_vy(entry) / 4.0;
                    const double error = std::hypot(ex - tx, ey - ty);
                    const Zone z = Zone(zone[i]);
                    ++r.textured;
                    ++r.frame_textured[t];
                    ++r.zone_textured[z];
                    ++r.confidence_textured[confidence];
                    if (error <= 1.0) {
                        ++r.within;
                        ++r.confidence_within[confidence];
                        continue;
                    }

                    ++r.frame_miss[t];
                    ++r.zone_miss[z];
                    const size_t tile = size_t(y / kTile) * r.tiles_x + x / kTile;
                    ++r.tile_miss[tile];
                    int bin = 0;
                    while (error > kErrorLimit[bin])
                        ++bin;
                    ++r.error_bins[bin];
                    Miss& worst = r.worst[size_t(t) * r.tile_miss.size() + tile];
                    if (error > worst.error)
                        worst = {error, t, x, y, tx, ty, ex, ey, confidence, z};
                }
            }
        }
        if (frames == r.frames)
            truth_file.expect_end();
        if (r.compared == 0)
            throw std::runtime_error("no frame was compared");
        if (r.textured == 0)
            throw std::runtime_error("no textured vector has truth");
    } catch (const std::exception& e) {
        r.error = e.what();
    }
    r.seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

// REPORT
void print_summary_line(const char* label, long long textured, long long within)
{
    std::printf("%-12s %14s %14s %12s %9.3f%%\n", label, with_commas(textured).c_str(), with_commas(within).c_str(),
                with_commas(textured - within).c_str(), percent(within, textured));
}

void print_sequence(const Result& r, int count)
{
    std::printf("== %s\n", r.name.c_str());
    if (!r.error.empty()) {
        std::printf("ERROR: %s\n\n", r.error.c_str());
        return;
    }
    std::printf("%dx%d, %d frames, %d compared, %.1f s\n", r.width, r.height, r.frames, r.compared, r.seconds);
    std::printf("textured vectors with truth %s, within one pixel %s (%.3f%%), misses %s\n",
                with_commas(r.textured).c_str(), with_commas(r.within).c_str(), percent(r.within, r.textured),
                with_commas(r.misses()).c_str());
    std::printf("not counted: untextured with truth %s, textured without truth %s, no vector %s\n",
                with_commas(r.untextured).c_str(), with_commas(r.no_truth).c_str(), with_commas(r.no_vector).c_str());

    std::printf("misses by zone:");
    for (int z = 0; z < kZones; ++z)
        std::printf("  %s %s of %s (%.2f%%)", kZoneName[z], with_commas(r.zone_miss[z]).c_str(),
                    with_commas(r.zone_textured[z]).c_str(), percent(r.zone_miss[z], r.zone_textured[z]));
    std::printf("\n");

    std::printf("misses by confidence:");
    for (int c = 2; c < 8; ++c)
        std::printf("  %d: %s", c, with_commas(r.confidence_textured[c] - r.confidence_within[c]).c_str());
    std::printf("\n");

    std::printf("misses by error (pels):");
    for (int b = 0; b < kErrorBins; ++b)
        std::printf("  %s: %s", kErrorLabel[b], with_commas(r.error_bins[b]).c_str());
    std::printf("\n");

    std::printf("misses by frame (frame:misses/textured):\n");
    int column = 0;
    for (int t = 0; t < r.frames; ++t) {
        if (r.frame_textured[t] == 0)
            continue;
        std::printf("  %2d:%s/%s", t, with_commas(r.frame_miss[t]).c_str(), with_commas(r.frame_textured[t]).c_str());
        if (++column % 6 == 0)
            std::printf("\n");
    }
    if (column % 6)
        std::printf("\n");

    std::printf("misses per %dx%d tile:\n", kTile, kTile);
    std::printf("%5s", "y\\x");
    for (int tx = 0; tx < r.tiles_x; ++tx)
        std::printf(" %6d", tx * kTile);
    std::printf("\n");
    for (int ty = 0; ty < r.tiles_y; ++ty) {
        std::printf("%5d", ty * kTile);
        for (int tx = 0; tx < r.tiles_x; ++tx)
            std::printf(" %6lld", r.tile_miss[size_t(ty) * r.tiles_x + tx]);
        std::printf("\n");
    }

    // One miss per frame and tile, so that a single bad patch does not fill the list
    std::vector<Miss> worst;
    for (const Miss& m : r.worst)
        if (m.error > 0.0)
            worst.push_back(m);
    std::sort(worst.begin(), worst.end(), [](const Miss& a, const Miss& b) { return a.error > b.error; });
    if (int(worst.size()) > count)
        worst.resize(size_t(count));
    std::printf("worst %zu misses, at most one per frame and tile:\n", worst.size());
    std::printf("  %5s %5s %5s %8s %8s %8s %8s %7s %4s  %s\n", "frame", "x", "y", "true dx", "true dy", "est dx",
                "est dy", "error", "conf", "zone");
    for (const Miss& m : worst)
        std::printf("  %5d %5d %5d %8.2f %8.2f %8.2f %8.2f %7.2f %4d  %s\n", m.frame, m.x, m.y, m.truth_x, m.truth_y,
                    m.estimate_x, m.estimate_y, m.error, m.confidence, kZoneName[m.zone]);
    std::printf("\n");
}

void usage()
{
    std::fprintf(stderr,
                 "usage: accuracy [options] SEQ TRUTH [SEQ TRUTH ...]\n"
                 "  --min-fraction F       required share within one pixel, overall (0.90)\n"
                 "  --worst N              misses listed per sequence (20)\n"
                 "  --jobs N               sequences run at once (all)\n"
                 "  --frames N             compare only the first N frames\n"
                 "  --texture-threshold N  TEXTURE_THRESHOLD (160)\n"
                 "  --no-temporal          run with CONTROL.TEMPORAL = 0\n"
                 "exit status 0 pass, 1 below the required share, 2 a sequence could not be checked,\n"
                 "3 a confidence code less reliable than a lower one\n");
}

int run(int argc, char** argv)
{
    Options options;
    std::vector<std::string> files;
    for (int i = 1; i < argc; ++i) {
        const std::string a = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc)
                throw std::runtime_error("missing value after " + a);
            return argv[++i];
        };
        auto number = [&]() -> double {
            const std::string text = value();
            char* end = nullptr;
            const double n = std::strtod(text.c_str(), &end);
            if (text.empty() || *end)
                throw std::runtime_error("bad number '" + text + "' after " + a);
            return n;
        };
        if (a == "--min-fraction")
            options.min_fraction = number();
        else if (a == "--worst")
            options.worst = int(number());
        else if (a == "--jobs")
            options.jobs = int(number());
        else if (a == "--frames")
            options.max_frames = int(number());
        else if (a == "--texture-threshold")
            options.config.texture_threshold = int(number());
        else if (a == "--no-temporal")
            options.config.temporal_enable = false;
        else if (a == "-h" || a == "--help") {
            usage();
            return 0;
        } else if (!a.empty() && a[0] == '-') {
            usage();
            throw std::runtime_error("unknown option " + a);
        } else
            files.push_back(a);
    }
    if (files.empty() || files.size() % 2) {
        usage();
        return 2;
    }

    const auto start = std::chrono::steady_clock::now();
    const size_t count = files.size() / 2;
    std::vector<Result> results(count);
    for (size_t k = 0; k < count; ++k) {
        std::string name = files[2 * k];
        name = name.substr(name.find_last_of('/') + 1);
        results[k].name = name.substr(0, name.rfind('.'));
    }

    // Sequences run in parallel because most of a level's search is in raster order.
    const size_t jobs = options.jobs > 0 ? size_t(options.jobs) : count;
    for (size_t first = 0; first < count; first += jobs) {
        std::vector<std::thread> workers;
        for (size_t k = first; k < std::min(count, first + jobs); ++k)
            workers.emplace_back(check_sequence, files[2 * k], files[2 * k + 1], std::cref(options),
                                 std::ref(results[k]));
        for (auto& w : workers)
            w.join();
    }
    const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();

    for (const Result& r : results)
        print_sequence(r, options.worst);

    std::printf("== summary\n");
    std::printf("%-12s %14s %14s %12s %10s\n", "sequence", "textured", "within 1 px", "misses", "fraction");
    long long textured = 0, within = 0;
    bool broken = false;
    for (const Result& r : results) {
        if (!r.error.empty()) {
            std::printf("%-12s ERROR\n", r.name.c_str());
            broken = true;
            continue;
        }
        print_summary_line(r.name.c_str(), r.textured, r.within);
        textured += r.textured;
        within += r.within;
    }
    print_summary_line("overall", textured, within);

    long long zone_textured[kZones] = {}, zone_miss[kZones] = {}, error_bins[kErrorBins] = {};
    for (const Result& r : results)
        for (int z = 0; z < kZones; ++z) {
            zone_textured[z] += r.zone_textured[z];
            zone_miss[z] += r.zone_miss[z];
        }
    for (const Result& r : results)
        for (int b = 0; b < kErrorBins; ++b)
            error_bins[b] += r.error_bins[b];
    std::printf("misses by zone:");
    for (int z = 0; z < kZones; ++z)
        std::printf("  %s %s (%.2f%% of %s)", kZoneName[z], with_commas(zone_miss[z]).c_str(),
                    percent(zone_miss[z], zone_textured[z]), with_commas(zone_textured[z]).c_str());
    std::printf("\nmisses by error (pels):");
    for (int b = 0; b < kErrorBins; ++b)
        std::printf("  %s: %s", kErrorLabel[b], with_commas(error_bins[b]).c_str());
    std::printf("\n");

    // CONFIDENCE ORDER
    // Every code that occurs must be at least as reliable as each lower code of the same sequence.
    std::printf("within 1 px by confidence code (share, vectors):\n%-12s", "sequence");
    for (int c = 2; c < 8; ++c)
        std::printf(" %20d", c);
    std::printf("\n");
    bool disordered = false;
    for (const Result& r : results) {
        if (!r.error.empty())
            continue;
        std::printf("%-12s", r.name.c_str());
        for (int c = 2; c < 8; ++c)
            std::printf(" %7.3f%% %11s", percent(r.confidence_within[c], r.confidence_textured[c]),
                        with_commas(r.confidence_textured[c]).c_str());
        std::printf("\n");
    }
    for (const Result& r : results) {
        if (!r.error.empty())
            continue;
        for (int low = 2; low < 8; ++low)
            for (int high = low + 1; high < 8; ++high) {
                const long long nl = r.confidence_textured[low], nh = r.confidence_textured[high];
                if (nl && nh && r.confidence_within[low] * nh > r.confidence_within[high] * nl) {
                    std::printf("confidence order broken in %s: code %d %.3f%% above code %d %.3f%%\n",
                                r.name.c_str(), low, percent(r.confidence_within[low], nl), high,
                                percent(r.confidence_within[high], nh));
                    disordered = true;
                }
            }
    }
    std::printf("time %.1f s\n", seconds);

    const double fraction = textured ? double(within) / double(textured) : 0.0;
    if (broken) {
        std::printf("FAIL: a sequence could not be checked\n");
        return 2;
    }
    if (fraction < options.min_fraction) {
        std::printf("FAIL: overall fraction %.4f is below %.2f\n", fraction, options.min_fraction);
        return 1;
    }
    if (disordered) {
        std::printf("FAIL: overall fraction %.4f, required %.2f, but a confidence code is less reliable than a "
                    "lower one\n", fraction, options.min_fraction);
        return 3;
    }
    std::printf("PASS: overall fraction %.4f, required %.2f, confidence codes in order\n", fraction,
                options.min_fraction);
    return 0;
}

}  // namespace

int main(int argc, char** argv)
{
    try {
        return run(argc, argv);
    } catch (const std::exception& e) {
        std::fflush(stdout);
        std::fprintf(stderr, "accuracy: %s\n", e.what());
        return 2;
    }
}
