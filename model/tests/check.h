#pragma once

#include <cstdint>
#include <sstream>
#include <string>
#include <type_traits>
#include <vector>

#include "flowmodel.h"

namespace check {

// REGISTRY
struct TestCase {
    const char* name;
    void (*body)();
};

std::vector<TestCase>& registry();

struct Register {
    Register(const char* name, void (*body)()) { registry().push_back({name, body}); }
};

void report(bool ok, const char* file, int line, const std::string& text);

// VALUE PRINTING
inline std::string show(const flow::Vec& vector) {
    return "(" + std::to_string(vector.u) + ", " + std::to_string(vector.v) + ")";
}

inline std::string show(bool value) { return value ? "true" : "false"; }

template <typename T>
std::string show(const T& value) {
    std::ostringstream text;
    if constexpr (std::is_integral_v<T>) {
        long long number = static_cast<long long>(value);
        text << number;
        if (number < 0 || number > 9)
            text << " (0x" << std::hex << (static_cast<unsigned long long>(number) & 0xFFFFFFFFull) << ")";
    } else {
        text << value;
    }
    return text.str();
}

template <typename A, typename E>
bool equal(const A& actual, const E& expected) {
    if constexpr (std::is_integral_v<A> && std::is_integral_v<E>)
        return static_cast<long long>(actual) == static_cast<long long>(expected);
    else
        return actual == expected;
}

// Counts failures inside a loop, so that a broken rule gives one failed check
// with its first example instead of thousands of lines.
struct Tally {
    std::string name;
    int bad = 0;
    int total = 0;
    std::string first;

    explicit Tally(std::string label) : name(std::move(label)) {}
    void note(bool ok, const std::string& detail) {
        ++total;
        if (ok)
            return;
        if (bad == 0)
            first = detail;
        ++bad;
    }
};

}  // namespace check

#define TEST(name)                                                   \
    static void name();                                              \
    static check::Register name##_registration(#name, name);         \
    static void name()

#define CHECK(condition) check::report((condition), __FILE__, __LINE__, #condition)

#define CHECK_EQ(actual, expected)                                                            \
    do {                                                                                      \
        const auto actual_value = (actual);                                                   \
        const auto expected_value = (expected);                                               \
        const bool same = check::equal(actual_value, expected_value);                         \
        check::report(same, __FILE__, __LINE__,                                               \
                      same ? std::string()                                                    \
                           : std::string(#actual " == " #expected ": got ") +                 \
                                 check::show(actual_value) + ", expected " +                  \
                                 check::show(expected_value));                                \
    } while (0)

#define CHECK_TALLY(tally)                                                                    \
    check::report((tally).bad == 0 && (tally).total > 0, __FILE__, __LINE__,                  \
                  (tally).name + ": " + std::to_string((tally).bad) + " of " +                \
                      std::to_string((tally).total) + " wrong" +                              \
                      ((tally).bad ? ", first " + (tally).first : std::string()))
