#pragma once

#include <algorithm>
#include <atomic>
#include <thread>
#include <vector>

namespace flow {

inline int worker_count = 0;  // 0 selects the hardware concurrency, at most 8

inline int workers()
{
    if (worker_count > 0)
        return worker_count;
    return std::clamp(int(std::thread::hardware_concurrency()), 1, 8);
}

// Run body(first_row, end_row) over blocks of rows. Only for rows that do not depend on each other.
template <typename Body>
void for_rows(int rows, Body body)
{
    constexpr int kBlock = 8;
    const int count = std::min(workers(), (rows + kBlock - 1) / kBlock);
    if (count <= 1) {
        body(0, rows);
        return;
    }
    std::atomic<int> next{0};
    auto run = [&] {
        for (;;) {
            const int first = next.fetch_add(kBlock);
            if (first >= rows)
                return;
            body(first, std::min(first + kBlock, rows));
        }
    };
    std::vector<std::thread> threads;
    for (int i = 1; i < count; ++i)
        threads.emplace_back(run);
    run();
    for (auto& thread : threads)
        thread.join();
}

// Copy with a replicated border, equal to clamped reads up to border pixels outside
template <typename T>
std::vector<T> pad(const T* data, int width, int height, int border)
{
    const int stride = width + 2 * border;
    std::vector<T> padded(size_t(stride) * (height + 2 * border));
    for (int y = -border; y < height + border; ++y) {
        const T* source = data + size_t(std::clamp(y, 0, height - 1)) * width;
        T* target = &padded[size_t(y + border) * stride + border];
        for (int x = -border; x < 0; ++x)
            target[x] = source[0];
        std::copy(source, source + width, target);
        for (int x = width; x < width + border; ++x)
            target[x] = source[width - 1];
    }
    return padded;
}

}  // namespace flow
