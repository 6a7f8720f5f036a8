#pragma once

#include <string>
#include <vector>

namespace stats {

// Reports into the result of the scenario
void check(bool ok, const std::string& message);
void note(const std::string& message);

// Parses a scenario key that starts with stats_, false for any other key
bool scenario_key(const std::vector<std::string>& word, int active_lines);

bool open(const std::string& expect_dir, int frames, bool alternative, bool irq_served);
void frame_started(double start, double end, bool locked, int camera);
void frame_ended(double end, bool valid, int camera, int run);
void reset(double time, int domains);
void irq_read(unsigned status);
void finish(bool spi);

}  // namespace stats
