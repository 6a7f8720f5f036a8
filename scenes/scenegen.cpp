#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

namespace {

// RANGE OF THE TRUTH
constexpr double kMinDx = -32.0, kMaxDx = 31.75;
constexpr double kMinDy = -16.0, kMaxDy = 15.75;
constexpr double kPi = 3.14159265358979323846;

[[noreturn]] void fail(const std::string& message)
{
    throw std::runtime_error(message);
}

// HASHING
uint32_t mix(uint32_t a)
{
    a ^= a >> 16;
    a *= 0x7feb352du;
    a ^= a >> 15;
    a *= 0x846ca68bu;
    a ^= a >> 16;
    return a;
}

uint32_t hash3(int32_t x, int32_t y, uint32_t seed)
{
    return mix(uint32_t(x) * 0x9e3779b1u ^ mix(uint32_t(y) * 0x85ebca77u ^ mix(seed)));
}

double unit(uint32_t h)
{
    return (h + 0.5) * (1.0 / 4294967296.0);
}

// GRADIENT NOISE
struct GradientTable {
    double x[256], y[256];
    GradientTable()
    {
        for (int i = 0; i < 256; ++i) {
            x[i] = std::cos(2.0 * kPi * i / 256.0);
            y[i] = std::sin(2.0 * kPi * i / 256.0);
        }
    }
};
const GradientTable gradients;

double fade(double t)
{
    return t * t * t * (t * (t * 6.0 - 15.0) + 10.0);
}

double corner(int ix, int iy, double rx, double ry, uint32_t seed)
{
    uint32_t g = hash3(ix, iy, seed) >> 24;
    return gradients.x[g] * rx + gradients.y[g] * ry;
}

double gradient_noise(double x, double y, uint32_t seed)
{
    double fx = std::floor(x), fy = std::floor(y);
    int ix = int(fx), iy = int(fy);
    double rx = x - fx, ry = y - fy;

    double n00 = corner(ix, iy, rx, ry, seed);
    double n10 = corner(ix + 1, iy, rx - 1.0, ry, seed);
    double n01 = corner(ix, iy + 1, rx, ry - 1.0, seed);
    double n11 = corner(ix + 1, iy + 1, rx - 1.0, ry - 1.0, seed);

    double sx = fade(rx), sy = fade(ry);
    double top = n00 + sx * (n10 - n00);
    double bottom = n01 + sx * (n11 - n01);
    return top + sy * (bottom - top);
}

// TEXTURE
struct Texture {
    uint32_t seed = 1;
    double mean = 118.0;
    double contrast = 1.0;
    double shapes = 1.0;  // scale of the sharp-edged shapes' brightness

    double value(double u, double v) const;
};

constexpr int kOctaves = 6;
constexpr double kCell[kOctaves] = {64.0, 32.0, 16.0, 8.0, 4.0, 2.0};
constexpr double kAmplitude[kOctaves] = {80.0, 60.0, 55.0, 60.0, 75.0, 70.0};
constexpr double kShapeCell = 40.0;

double Texture::value(double u, double v) const
{
    // Fine octaves are scaled by a slow envelope so that some areas are weakly textured.
    double envelope = 0.8 + 1.2 * gradient_noise(u / 160.0, v / 160.0, seed ^ 0xa5a5u);
    envelope = std::clamp(envelope, 0.2, 1.0);

    double sum = 0.0;
    for (int o = 0; o < kOctaves; ++o) {
        double weight = o < 3 ? 1.0 : envelope;
        sum += weight * kAmplitude[o] * gradient_noise(u / kCell[o], v / kCell[o], seed + 7919u * (o + 1));
    }

    // sharp-edged shapes, at most one per cell
    double edges = 0.0;
    int cu = int(std::floor(u / kShapeCell)), cv = int(std::floor(v / kShapeCell));
    for (int j = cv - 1; j <= cv + 1; ++j) {
        for (int i = cu - 1; i <= cu + 1; ++i) {
            uint32_t h = hash3(i, j, seed ^ 0x5bd1e995u);
            if ((h & 0xff) >= 110)
                continue;
            double center_u = (i + unit(mix(h ^ 1u))) * kShapeCell;
            double center_v = (j + unit(mix(h ^ 2u))) * kShapeCell;
            double radius = 3.0 + 15.0 * unit(mix(h ^ 3u));
            double level = (25.0 + 45.0 * unit(mix(h ^ 4u))) * ((h & 0x100) ? 1.0 : -1.0);
            double du = u - center_u, dv = v - center_v;
            bool inside;
            if (h & 0x200) {
                inside = du * du + dv * dv <= radius * radius;
            } else {
                uint32_t direction = mix(h ^ 5u) >> 24;
                double c = gradients.x[direction], s = gradients.y[direction];
                double a = c * du + s * dv, b = -s * du + c * dv;
                inside = std::fabs(a) <= radius && std::fabs(b) <= 0.6 * radius;
            }
            if (inside)
                edges = level;
        }
    }

    return mean + contrast * (sum + shapes * edges);
}

// SCENE
struct Key {
    double time;   // fraction of the sequence, 0 at frame 0 and 1 at the last frame
    double vx, vy; // content velocity in pixels per frame
    double zoom;   // scale factor per frame
    double rotate; // degrees per frame, counterclockwise on screen (y down)
};

enum class Shape { full, rect, ellipse };

struct Layer {
    std::string name;
    Texture texture;
    bool texture_given = false;
    Shape shape = Shape::full;
    double cx = 0.5, cy = 0.5, sx = 1.0, sy = 1.0;  // shape center and size, fractions of the image size
    bool pivot_given = false;
    double pivot_x = 0.5, pivot_y = 0.5;            // center of zoom and rotation, same units
    std::vector<Key> keys;
};

struct Scene {
    uint32_t seed = 1;
    int width = 0, height = 0, frames = 0;
    int full_width = 0, full_height = 0, full_frames = 0;
    double noise = 0.0;
    bool step = false;
    double step_time = 0.0, step_gain = 1.0, step_offset = 0.0;
    std::vector<Layer> layers;
};

Scene read_scene(const std::string& path)
{
    std::ifstream in(path);
    if (!in)
        fail("cannot open " + path);

    Scene scene;
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        auto hash = line.find('#');
        if (hash != std::string::npos)
            line.erase(hash);
        std::istringstream words(line);
        std::string key;
        if (!(words >> key))
            continue;

        auto where = [&] { return path + ":" + std::to_string(number) + ": "; };
        auto layer = [&]() -> Layer& {
            if (scene.layers.empty())
                fail(where() + "'" + key + "' before the first 'layer'");
            return scene.layers.back();
        };

        bool ok = true;
        if (key == "seed") {
            ok = bool(words >> scene.seed);
        } else if (key == "size") {
            ok = bool(words >> scene.width >> scene.height);
        } else if (key == "frames") {
            ok = bool(words >> scene.frames);
        } else if (key == "full_size") {
            ok = bool(words >> scene.full_width >> scene.full_height);
        } else if (key == "full_frames") {
            ok = bool(words >> scene.full_frames);
        } else if (key == "noise") {
            ok = bool(words >> scene.noise);
        } else if (key == "brightness_step") {
            ok = bool(words >> scene.step_time >> scene.step_gain >> scene.step_offset);
            scene.step = true;
        } else if (key == "layer") {
            Layer next;
            ok = bool(words >> next.name);
            scene.layers.push_back(next);
        } else if (key == "texture") {
            ok = bool(words >> layer().texture.seed);
            layer().texture_given = true;
        } else if (key == "mean") {
            ok = bool(words >> layer().texture.mean);
        } else if (key == "contrast") {
            ok = bool(words >> layer().texture.contrast);
        } else if (key == "shapes") {
            ok = bool(words >> layer().texture.shapes);
        } else if (key == "rect" || key == "ellipse") {
            Layer& current = layer();
            current.shape = key == "rect" ? Shape::rect : Shape::ellipse;
            ok = bool(words >> current.cx >> current.cy >> current.sx >> current.sy);
        } else if (key == "pivot") {
            ok = bool(words >> layer().pivot_x >> layer().pivot_y);
            layer().pivot_given = true;
        } else if (key == "key") {
            Key k{};
            ok = bool(words >> k.time >> k.vx >> k.vy >> k.zoom >> k.rotate);
            if (ok && k.zoom <= 0.0)
                fail(where() + "zoom must be positive");
            if (ok && !layer().keys.empty() && k.time <= layer().keys.back().time)
                fail(where() + "key times must increase");
            layer().keys.push_back(k);
        } else {
            fail(where() + "unknown key '" + key + "'");
        }
        std::string extra;
        if (!ok || (words >> extra))
            fail(where() + "cannot parse '" + line + "'");
    }

    if (scene.layers.empty())
        fail(path + ": no layer");
    if (scene.layers.front().shape != Shape::full)
        fail(path + ": the first layer must cover the image");
    for (auto& layer : scene.layers)
        if (layer.keys.empty())
            layer.keys.push_back({0.0, 0.0, 0.0, 1.0, 0.0});
    return scene;
}

Key motion_at(const Layer& layer, double time)
{
    const auto& keys = layer.keys;
    if (time <= keys.front().time)
        return keys.front();
    if (time >= keys.back().time)
        return keys.back();

    size_t i = 1;
    while (keys[i].time < time)
        ++i;
    const Key& a = keys[i - 1];
    const Key& b = keys[i];
    double f = (time - a.time) / (b.time - a.time);
    auto lerp = [f](double p, double q) { return p + f * (q - p); };
    return {time, lerp(a.vx, b.vx), lerp(a.vy, b.vy), lerp(a.zoom, b.zoom), lerp(a.rotate, b.rotate)};
}

// POSES
// A layer point at texture coordinate q is drawn at A q + b. The inverse is kept for rendering.
struct Pose {
    double a11 = 1.0, a12 = 0.0, a21 = 0.0, a22 = 1.0, bx = 0.0, by = 0.0;
    double i11 = 1.0, i12 = 0.0, i21 = 0.0, i22 = 1.0;

    void invert()
    {
        double det = a11 * a22 - a12 * a21;
        i11 = a22 / det;
        i12 = -a12 / det;
        i21 = -a21 / det;
        i22 = a11 / det;
    }
};

struct Placed {
    const Layer* layer;
    double pivot_x, pivot_y;   // texture units
    double shape_x, shape_y;   // shape center in texture units
    double half_w, half_h;     // shape half sizes in texture units
    std::vector<Pose> poses;   // one per frame

    void to_texture(int frame, double x, double y, double& u, double& v) const
    {
        const Pose& p = poses[frame];
        double dx = x - p.bx, dy = y - p.by;
        u = p.i11 * dx + p.i12 * dy;
        v = p.i21 * dx + p.i22 * dy;
    }

    void to_image(int frame, double u, double v, double& x, double& y) const
    {
        const Pose& p = poses[frame];
        x = p.a11 * u + p.a12 * v + p.bx;
        y = p.a21 * u + p.a22 * v + p.by;
    }

    bool covers(double u, double v) const
    {
        double a = (u - shape_x) / half_w, b = (v - shape_y) / half_h;
        switch (layer->shape) {
        case Shape::full:
            return true;
        case Shape::rect:
            return std::fabs(a) <= 1.0 && std::fabs(b) <= 1.0;
        case Shape::ellipse:
            return a * a + b * b <= 1.0;
        }
        return true;
    }
};

// Each frame maps the previous image point p to P + zoom * R (p - P) + velocity. The pivot P stays
// fixed on the screen for a full layer and travels with the layer otherwise.
std::vector<Placed> place(const Scene& scene)
{
    std::vector<Placed> placed;
    for (const auto& layer : scene.layers) {
        double pivot_x = layer.pivot_given ? layer.pivot_x : layer.cx;
        double pivot_y = layer.pivot_given ? layer.pivot_y : layer.cy;
        Placed p{&layer, pivot_x * scene.width, pivot_y * scene.height, layer.cx * scene.width,
                 layer.cy * scene.height, 0.5 * layer.sx * scene.width, 0.5 * layer.sy * scene.height, {}};
        bool travels = layer.shape != Shape::full;

        Pose pose;
        p.poses.push_back(pose);
        for (int t = 1; t < scene.frames; ++t) {
            double time = double(t) / (scene.frames - 1);
            Key k = motion_at(layer, time);

            double px = p.pivot_x, py = p.pivot_y;
            if (travels)
                p.to_image(t - 1, p.pivot_x, p.pivot_y, px, py);

            // Screen y points down, so a counterclockwise turn on screen is a negative angle.
            double angle = -k.rotate * kPi / 180.0;
            double r11 = k.zoom * std::cos(angle), r12 = -k.zoom * std::sin(angle);
            double r21 = -r12, r22 = r11;

            Pose next;
            next.a11 = r11 * pose.a11 + r12 * pose.a21;
            next.a12 = r11 * pose.a12 + r12 * pose.a22;
            next.a21 = r21 * pose.a11 + r22 * pose.a21;
            next.a22 = r21 * pose.a12 + r22 * pose.a22;
            next.bx = px + r11 * (pose.bx - px) + r12 * (pose.by - py) + k.vx;
            next.by = py + r21 * (pose.bx - px) + r22 * (pose.by - py) + k.vy;
            next.invert();
            pose = next;
            p.poses.push_back(pose);
        }
        placed.push_back(std::move(p));
    }
    return placed;
}

// Index of the front-most layer at an image point
int front_layer(const std::vector<Placed>& placed, int frame, double x, double y)
{
    for (int i = int(placed.size()) - 1; i > 0; --i) {
        double u, v;
        placed[i].to_texture(frame, x, y, u, v);
        if (placed[i].covers(u, v))
            return i;
    }
    return 0;
}

// RENDERING
struct FrameOut {
    std::vector<uint8_t> pixels;
    std::vector<float> truth;  // dx, dy per pixel
};

double gaussian(uint32_t seed, int frame, int x, int y)
{
    uint32_t h = hash3(x, y, seed ^ mix(uint32_t(frame) + 0x3c6ef372u));
    double a = unit(mix(h ^ 0x68e31da4u));
    double b = unit(mix(h ^ 0xb5297a4du));
    return std::sqrt(-2.0 * std::log(a)) * std::cos(2.0 * kPi * b);
}

void render_rows(const Scene& scene, const std::vector<Placed>& placed, int frame, int first, int last,
                 FrameOut& out)
{
    const int width = scene.width;
    const double time = scene.frames > 1 ? double(frame) / (scene.frames - 1) : 0.0;
    const bool stepped = scene.step && time >= scene.step_time;
    const double gain = stepped ? scene.step_gain : 1.0;
    const double offset = stepped ? scene.step_offset : 0.0;
    const float nan = std::nanf("");

    for (int y = first; y < last; ++y) {
        for (int x = 0; x < width; ++x) {
            // Four samples per pixel stand for the sensor's pixel area.
            double sum = 0.0;
            for (int s = 0; s < 4; ++s) {
                double sx = x + ((s & 1) ? 0.25 : -0.25);
                double sy = y + ((s & 2) ? 0.25 : -0.25);
                const Placed& p = placed[front_layer(placed, frame, sx, sy)];
                double u, v;
                p.to_texture(frame, sx, sy, u, v);
                sum += p.layer->texture.value(u, v);
            }

            double level = gain * (0.25 * sum) + offset;
            if (scene.noise > 0.0)
                level += scene.noise * gaussian(scene.seed, frame, x, y);
            out.pixels[size_t(y) * width + x] = uint8_t(std::clamp(std::floor(level + 0.5), 0.0, 255.0));

            // truth, left as NaN when occluded in the previous frame or outside it
            float* truth = &out.truth[2 * (size_t(y) * width + x)];
            truth[0] = truth[1] = nan;
            if (frame == 0)
                continue;
            int index = front_layer(placed, frame, x, y);
            const Placed& p = placed[index];
            double u, v, px, py;
            p.to_texture(frame, x, y, u, v);
            p.to_image(frame - 1, u, v, px, py);
            if (px < 0.0 || py < 0.0 || px > width - 1 || py > scene.height - 1)
                continue;
            if (front_layer(placed, frame - 1, px, py) != index)
                continue;
            // Adding zero turns -0 into 0 for readable reports.
            truth[0] = float(px - x) + 0.0f;
            truth[1] = float(py - y) + 0.0f;
        }
    }
}

// STATISTICS OF THE TRUTH
struct TruthStats {
    static constexpr int kBinsX = 8, kBinsY = 8;  // 8 px by 4 px bins
    long long valid = 0, missing = 0, outside = 0;
    double min_dx = 1e9, max_dx = -1e9, min_dy = 1e9, max_dy = -1e9;
    long long bins[kBinsY][kBinsX] = {};
    int first_bad_frame = -1, first_bad_x = 0, first_bad_y = 0;
    double first_bad_dx = 0, first_bad_dy = 0;

    void add(const std::vector<float>& truth, int frame, int width)
    {
        for (size_t i = 0; i < truth.size() / 2; ++i) {
            double dx = truth[2 * i], dy = truth[2 * i + 1];
            if (std::isnan(dx)) {
                ++missing;
                continue;
            }
            ++valid;
            min_dx = std::min(min_dx, dx);
            max_dx = std::max(max_dx, dx);
            min_dy = std::min(min_dy, dy);
            max_dy = std::max(max_dy, dy);
            if (dx < kMinDx || dx > kMaxDx || dy < kMinDy || dy > kMaxDy) {
                if (outside++ == 0) {
                    first_bad_frame = frame;
                    first_bad_x = int(i % width);
                    first_bad_y = int(i / width);
                    first_bad_dx = dx;
                    first_bad_dy = dy;
                }
                continue;
            }
            int bx = std::clamp(int(std::floor((dx + 32.0) / 8.0)), 0, kBinsX - 1);
            int by = std::clamp(int(std::floor((dy + 16.0) / 4.0)), 0, kBinsY - 1);
            ++bins[by][bx];
        }
    }

    void print(FILE* f) const
    {
        std::fprintf(f, "truth vectors %lld, no truth %lld\n", valid, missing);
        if (valid)
            std::fprintf(f, "dx %.2f .. %.2f, dy %.2f .. %.2f\n", min_dx, max_dx, min_dy, max_dy);
        std::fprintf(f, "share of truth vectors per bin (percent, dy rows by dx columns)\n");
        std::fprintf(f, "%10s", "dy \\ dx");
        for (int bx = 0; bx < kBinsX; ++bx)
            std::fprintf(f, " %7d", -32 + 8 * bx);
        std::fprintf(f, "\n");
        for (int by = 0; by < kBinsY; ++by) {
            std::fprintf(f, "%10d", -16 + 4 * by);
            for (int bx = 0; bx < kBinsX; ++bx) {
                if (bins[by][bx] == 0)
                    std::fprintf(f, " %7s", ".");
                else
                    std::fprintf(f, " %7.2f", valid ? 100.0 * bins[by][bx] / valid : 0.0);
            }
            std::fprintf(f, "\n");
        }
    }
};

void write_all(std::ofstream& out, const void* data, size_t bytes, const std::string& path)
{
    out.write(static_cast<const char*>(data), std::streamsize(bytes));
    if (!out)
        fail("cannot write " + path);
}

void usage()
{
    std::fprintf(stderr,
                 "usage: scenegen [--full] [--size W H] [--frames N] [--seed N] [--jobs N] SCENE OUTPUT\n"
                 "writes OUTPUT.seq and OUTPUT.truth\n");
}

int run(int argc, char** argv)
{
    bool full = false;
    int width = 0, height = 0, frames = 0, jobs = 0;
    bool seed_given = false;
    uint32_t seed = 0;
    std::vector<std::string> names;

    for (int i = 1; i < argc; ++i) {
        std::string a = argv[i];
        auto number = [&]() -> long {
            if (i + 1 >= argc)
                fail("missing value after " + a);
            char* end = nullptr;
            long n = std::strtol(argv[++i], &end, 10);
            if (*end)
                fail("bad number '" + std::string(argv[i]) + "' after " + a);
            return n;
        };
        if (a == "--full") {
            full = true;
        } else if (a == "--size") {
            width = int(number());
            height = int(number());
        } else if (a == "--frames") {
            frames = int(number());
        } else if (a == "--seed") {
            seed = uint32_t(number());
            seed_given = true;
        } else if (a == "--jobs") {
            jobs = int(number());
        } else if (a == "-h" || a == "--help") {
            usage();
            return 0;
        } else if (!a.empty() && a[0] == '-') {
            usage();
            fail("unknown option " + a);
        } else {
            names.push_back(a);
        }
    }
    if (names.size() != 2) {
        usage();
        return 2;
    }

    Scene scene = read_scene(names[0]);
    if (full) {
        scene.width = scene.full_width;
        scene.height = scene.full_height;
        scene.frames = scene.full_frames;
    }
    if (width)
        scene.width = width, scene.height = height;
    if (frames)
        scene.frames = frames;
    if (seed_given)
        scene.seed = seed;
    for (size_t i = 0; i < scene.layers.size(); ++i)
        if (!scene.layers[i].texture_given)
            scene.layers[i].texture.seed = mix(scene.seed * 977u + uint32_t(i) + 1u);
    if (scene.width <= 0 || scene.height <= 0 || scene.frames < 2)
        fail(names[0] + ": size and frame count must be given (at least 2 frames)");
    // Every pyramid level must be a multiple of 8 wide and have whole 2x2 blocks.
    if (scene.width % 32 || scene.height % 4)
        fail("width must be a multiple of 32 and height a multiple of 4");
    if (jobs <= 0)
        jobs = std::max(1u, std::thread::hardware_concurrency());

    auto start = std::chrono::steady_clock::now();
    std::vector<Placed> placed = place(scene);

    std::string seq_path = names[1] + ".seq", truth_path = names[1] + ".truth";
    std::ofstream seq(seq_path, std::ios::binary), truth(truth_path, std::ios::binary);
    if (!seq || !truth)
        fail("cannot create " + names[1] + ".seq/.truth");
    std::string header = std::to_string(scene.width) + " " + std::to_string(scene.height) + " " +
                         std::to_string(scene.frames) + "\n";
    seq << "FLOWSEQ " << header;
    truth << "FLOWTRUTH " << header;

    TruthStats stats;
    FrameOut out;
    out.pixels.resize(size_t(scene.width) * scene.height);
    out.truth.resize(2 * size_t(scene.width) * scene.height);

    for (int t = 0; t < scene.frames; ++t) {
        std::vector<std::thread> workers;
        int band = (scene.height + jobs - 1) / jobs;
        for (int first = 0; first < scene.height; first += band)
            workers.emplace_back(render_rows, std::cref(scene), std::cref(placed), t, first,
                                 std::min(scene.height, first + band), std::ref(out));
        for (auto& w : workers)
            w.join();

        if (t > 0)
            stats.add(out.truth, t, scene.width);
        write_all(seq, out.pixels.data(), out.pixels.size(), seq_path);
        write_all(truth, out.truth.data(), out.truth.size() * sizeof(float), truth_path);
    }
    seq.close();
    truth.close();

    std::printf("%s: %dx%d, %d frames, seed %u, noise sigma %.2f", names[0].c_str(), scene.width, scene.height,
                scene.frames, scene.seed, scene.noise);
    if (scene.step) {
        int from = int(std::ceil(scene.step_time * (scene.frames - 1) - 1e-9));
        std::printf(", brightness x%.3f %+.1f from frame %d", scene.step_gain, scene.step_offset, from);
    }
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    std::printf(", %.1f s\n", seconds);
    stats.print(stdout);

    if (stats.outside) {
        std::remove(seq_path.c_str());
        std::remove(truth_path.c_str());
        fail(std::to_string(stats.outside) + " truth vectors outside -32..31.75 by -16..15.75, first at frame " +
             std::to_string(stats.first_bad_frame) + " (" + std::to_string(stats.first_bad_x) + ", " +
             std::to_string(stats.first_bad_y) + "): " + std::to_string(stats.first_bad_dx) + ", " +
             std::to_string(stats.first_bad_dy));
    }
    return 0;
}

}  // namespace

int main(int argc, char** argv)
{
    try {
        return run(argc, argv);
    } catch (const std::exception& e) {
        std::fprintf(stderr, "scenegen: %s\n", e.what());
        return 1;
    }
}
