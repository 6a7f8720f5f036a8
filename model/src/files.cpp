#include "flowmodel.h"

#include <cstdio>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace flow {

Sequence read_sequence(const std::string& path)
{
    std::ifstream file(path, std::ios::binary);
    if (!file)
        throw std::runtime_error("cannot open " + path);

    std::string line;
    if (!std::getline(file, line))
        throw std::runtime_error(path + ": missing FLOWSEQ header");
    std::istringstream header(line);
    std::string magic;
    long width = 0, height = 0, frames = -1;
    if (!(header >> magic >> width >> height >> frames) || magic != "FLOWSEQ" || width <= 0 || height <= 0 ||
        frames < 0)
        throw std::runtime_error(path + ": bad FLOWSEQ header '" + line + "'");
    std::string rest;
    if (header >> rest)
        throw std::runtime_error(path + ": trailing text in FLOWSEQ header");

    Sequence sequence;
    sequence.width = int(width);
    sequence.height = int(height);
    sequence.frames.reserve(size_t(frames));
    for (long i = 0; i < frames; ++i) {
        Image image(sequence.width, sequence.height);
        file.read(reinterpret_cast<char*>(image.pixels.data()), std::streamsize(image.pixels.size()));
        if (file.gcount() != std::streamsize(image.pixels.size()))
            throw std::runtime_error(path + ": truncated at frame " + std::to_string(i));
        sequence.frames.push_back(std::move(image));
    }
    if (file.peek() != std::char_traits<char>::eof())
        throw std::runtime_error(path + ": data after the last frame");
    return sequence;
}

void write_sequence(const std::string& path, const Sequence& sequence)
{
    std::ofstream file(path, std::ios::binary);
    if (!file)
        throw std::runtime_error("cannot create " + path);
    file << "FLOWSEQ " << sequence.width << ' ' << sequence.height << ' ' << sequence.frames.size() << '\n';
    for (const Image& image : sequence.frames) {
        if (image.width != sequence.width || image.height != sequence.height)
            throw std::runtime_error(path + ": frame size differs from the sequence size");
        file.write(reinterpret_cast<const char*>(image.pixels.data()), std::streamsize(image.pixels.size()));
    }
    if (!file)
        throw std::runtime_error("write failed on " + path);
}

}  // namespace flow
