#include <chrono>
#include <cstdio>
#include <cstring>
#include <exception>

#include "check.h"

namespace check {

static int passed = 0;
static int failed = 0;

std::vector<TestCase>& registry() {
    static std::vector<TestCase> tests;
    return tests;
}

void report(bool ok, const char* file, int line, const std::string& text) {
    if (ok) {
        ++passed;
        return;
    }
    ++failed;
    std::printf("%s:%d: FAIL %s\n", file, line, text.c_str());
}

}  // namespace check

int main(int argc, char** argv) {
    // Line buffering keeps the failures already found when a test crashes
    std::setvbuf(stdout, nullptr, _IOLBF, 0);

    bool verbose = false;
    std::vector<const char*> filters;
    for (int i = 1; i < argc; ++i) {
        if (std::strcmp(argv[i], "-v") == 0)
            verbose = true;
        else
            filters.push_back(argv[i]);
    }

    int tests_run = 0;
    for (const check::TestCase& test : check::registry()) {
        bool selected = filters.empty();
        for (const char* filter : filters)
            selected = selected || std::strstr(test.name, filter) != nullptr;
        if (!selected)
            continue;

        ++tests_run;
        const auto start = std::chrono::steady_clock::now();
        const int failed_before = check::failed;
        try {
            test.body();
        } catch (const std::exception& error) {
            check::report(false, test.name, 0, std::string("exception: ") + error.what());
        } catch (...) {
            check::report(false, test.name, 0, "unknown exception");
        }
        const double seconds =
            std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
        if (verbose || check::failed != failed_before)
            std::printf("%-40s %s %.2f s\n", test.name,
                        check::failed == failed_before ? "ok" : "FAILED", seconds);
    }

    // A run without any test or check is a failure, not a pass
    if (tests_run == 0 || check::passed + check::failed == 0)
        check::report(false, "main", 0, "no test ran");

    std::printf("%d passed, %d failed\n", check::passed, check::failed);
    return check::failed == 0 ? 0 : 1;
}
